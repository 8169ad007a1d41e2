#!/usr/bin/env bash
# Place and route daloa_top on several seeds side by side
set -euo pipefail

netlist=$1
out=$2
seeds=$3
committed=$4

# router1 stalled for over half an hour on the floorplanned stand-in design
# where router2 finished in three minutes.
options=(--placer static --router router2)

# The static placer's worker threads share a cosine table that is marked
# ready before it is filled, so a thread can start from a partial table and
# the placement then depends on timing. One thread removes the race at
# about three minutes per seed (runs/seed-reproduction.rst).
options+=(--threads 1)
if [ "${FLOORPLAN:-1}" != 0 ]; then
  options+=(--pre-place flow/floorplan.py)
fi

for seed in $seeds; do
  dir=$out/seed$seed
  mkdir -p "$dir"
  rm -rf "$dir"/exit "$dir"/report.json "$dir"/report_excerpt.txt "$dir"/nextpnr.log \
        "$dir"/console.txt "$dir"/placement.svg "$dir"/daloa_top.config "$dir"/placement.txt \
        "$dir"/estimate.txt "$dir"/heatmap "$dir"/routed.txt "$dir"/check.txt

  # A region that cannot hold its cells makes the legaliser loop for ever,
  # so every run has a time limit (exit 124). The placement and the placer's
  # net delays are dumped before routing, so a run that does not route still
  # gives its estimated paths. PLACE_ONLY=1 stops after that dump.
  mkdir -p "$dir/heatmap"
  (
    set +e
    DUMP_PLACE="$dir/placement.txt" DUMP_ROUTED="$dir/routed.txt" DUMP_PLACE_ONLY="${PLACE_ONLY:-0}" \
    timeout "${PNR_TIMEOUT:-6h}" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
      --json "$netlist" --lpf constraints/daloa.lpf \
      "${options[@]}" --seed "$seed" \
      --pre-route flow/dump_placement.py --post-route flow/dump_placement.py \
      --router2-heatmap "$dir/heatmap/congestion" \
      --report "$dir/report.json" --detailed-timing-report \
      --placed-svg "$dir/placement.svg" \
      --textcfg "$dir/daloa_top.config" \
      -l "$dir/nextpnr.log" > "$dir/console.txt" 2>&1
    echo $? > "$dir/exit"
  ) &
done
wait

for seed in $seeds; do
  if [ -s "$out/seed$seed/placement.txt" ]; then
    python3 flow/estimate_paths.py "$out/seed$seed/placement.txt" --netlist "$netlist" --pair-paths \
      > "$out/seed$seed/estimate.txt" 2>&1 || echo "seed $seed: path estimate failed" >&2
  fi
done
if [ "${PLACE_ONLY:-0}" = 1 ]; then
  for seed in $seeds; do
    echo "seed $seed placed, estimate:"
    sed -n '/^summary/,$p' "$out/seed$seed/estimate.txt"
  done
  exit 0
fi

# MARGIN (percent) is a bar for the committed seed only. The other seeds are
# judged at the clock rates, so that they show which placements still meet them.
for seed in $seeds; do
  bar=()
  if [ "$seed" = "$committed" ] && [ -n "${MARGIN:-}" ]; then
    bar=(--min-margin "$MARGIN")
  fi
  python3 flow/check_timing.py "$out/seed$seed" "${bar[@]}" > "$out/seed$seed/check.txt" || true
done

regions=()
if [ "${FLOORPLAN:-1}" != 0 ]; then
  regions=(--regions)
fi
python3 flow/placement_png.py "${regions[@]}" "$out/seed$committed/placement.svg" "$out/placement.png" || true

# Release gate. The committed seed must pass with its bar and at least one
# other seed at the rates, so that a placement that meets timing on one lucky
# seed alone is not released. A seed without a verdict fails the gate.
echo
echo "floorplan ${FLOORPLAN:-1}, committed seed $committed${MARGIN:+, margin bar $MARGIN %}"
gate=0
python3 flow/check_seeds.py "$out" $seeds --committed "$committed" ${MARGIN:+--margin "$MARGIN"} || gate=$?
echo "details in $out/seed*/report_excerpt.txt, placement in $out/placement.png"
exit "$gate"
