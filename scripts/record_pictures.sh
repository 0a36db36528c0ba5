#!/bin/sh
# Small pictures of a finished flow run for its record under runs/:
#   scripts/record_pictures.sh VARIANT RUN   (for example: base 06-full-pass)
# It shrinks the flow's own final images (routing, congestion heat map) to
# 700 pixels wide with ImageMagick; the run record names what they show.
set -e
variant=${1:?usage: record_pictures.sh VARIANT RUN}
run=${2:?usage: record_pictures.sh VARIANT RUN}
root=$(cd "$(dirname "$0")/.." && pwd)
reports=$root/build/flow/reports/asap7/dsd2pcm/$variant
for view in routing congestion; do
  source=$reports/final_$view.webp.png
  if [ ! -s "$source" ]; then
    echo "record pictures: no $source" >&2
    exit 1
  fi
  convert "$source" -resize 700x -colors 32 -strip "$root/runs/$run-$view.png"
  echo "record pictures: runs/$run-$view.png"
done
