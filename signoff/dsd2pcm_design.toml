# Macros, modes, scan and crossings of dsd2pcm, shared by the first closure and the kit update ECO

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# Capture and functional timing
[[mode]]
name = "func"
sdc = ["flow/dsd2pcm.sdc"]

# Scan shift at 10 ns on both clocks
[[mode]]
name = "shift"
sdc = ["flow/dsd2pcm.sdc"]

# Scan flops are swapped after floorplan and stitched after placement.
# The RTL has the scan ports, with scan_out tied low, so only their wiring changes.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are inserted by the flow after synthesis"

# Media to core
[[crossing]]
scheme = "synchroniser"
from = ["u_media_capture.instant_flag", "u_media_capture.alive"]
stages = 3
reason = "the instant toggle and the media-alive level enter clk through three-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_media_capture.held_time"]
reason = "the held time is read in the cycle after the synchronized toggle changes, and changes again only a media cycle later"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_media_n"]
reason = "each reset enters its own domain through a three-stage reset synchronizer"
