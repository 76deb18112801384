#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/../.."

fail() {
  echo "latency-netlist: FAIL $*"
  exit 1
}

# ARGUMENTS
usage="usage: tests/latency/netlist.sh [--netlist FILE] [--platform FOLDER] [--limit N] [--parts N] [--out FOLDER] [--seconds N]"

netlist=build/cve_lane/final.v
platform=build/platform
limit=6
parts=4
out=build/latency/netlist
seconds=3600

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$usage"
  case "$1" in
    --netlist)  netlist=$2 ;;
    --platform) platform=$2 ;;
    --limit)    limit=$2 ;;
    --parts)    parts=$2 ;;
    --out)      out=$2 ;;
    --seconds)  seconds=$2 ;;
    *)          fail "$usage" ;;
  esac
  shift 2
done

[ -f "$netlist" ] || fail "missing $netlist"
for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
rm -rf "$out/obj" "$out"/part*.log
mkdir -p "$out" || fail "cannot create $out"

# CELL MODELS
# Written from the platform's typical Liberty files, since Verilator can't
# read the kit's own cell models.
python3 tests/latency/cells.py --platform "$platform" --out "$out/cells.v" > "$out/cells.log" 2>&1 \
  || { cat "$out/cells.log"; fail "cell models, see $out/cells.log"; }

# NETLIST
# The netlist's module is renamed so that the RTL lane can run beside it.
sed -e 's/^module cve_lane\b/module cve_lane_netlist/' "$netlist" > "$out/cve_lane_netlist.v" \
  || fail "cannot copy $netlist"
[ "$(grep -c '^module ' "$out/cve_lane_netlist.v")" -eq 1 ] \
  && grep -q '^module cve_lane_netlist\b' "$out/cve_lane_netlist.v" \
  || fail "$netlist does not hold exactly one module cve_lane"

# COMPILE
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/cve_lane.json'))['files']))") \
  || fail "cannot read designs/cve_lane.json"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$out/obj" -o latency -j 4 --top-module cve_lane_latency_tb \
  rtl/models/fakeram_256x64.sv rtl/models/fakeram7_128x64.sv "$out/cells.v" \
  $files "$out/cve_lane_netlist.v" tests/latency/cve_lane_latency_tb.sv \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; fail "compile, see $out/build.log"; }

# RUN
# The planted runs are shared out between parts, one process each.
start=$(date +%s)
for part in $(seq 0 $((parts - 1))); do
  timeout "$seconds" "$out/obj/latency" +limit=$limit +part=$part +parts=$parts > "$out/part$part.log" 2>&1 &
done
wait
elapsed=$(( $(date +%s) - start ))

# REPORT
cat "$out"/part*.log | grep '^LATENCY [a-z]' | sort -k2,2r -k3,3n -k5,5n
cat "$out"/part*.log | grep '^MISS' | sort -u

worst=-1
count=0
verdict=PASS
for part in $(seq 0 $((parts - 1))); do
  log=$out/part$part.log
  part_worst=$(sed -n 's/^FIGURE match_latency_netlist \([0-9]*\)$/\1/p' "$log")
  part_count=$(sed -n 's/^FIGURE match_count_netlist \([0-9]*\)$/\1/p' "$log")
  if ! grep -qx 'LATENCY PASS' "$log"; then
    grep -qx 'LATENCY FAIL' "$log" || echo "latency-netlist: part $part has no verdict, see $log"
    verdict=FAIL
  fi
  if [ -z "$part_worst" ] || [ -z "$part_count" ]; then
    verdict=FAIL
    continue
  fi
  [ "$part_worst" -gt "$worst" ] && worst=$part_worst
  count=$((count + part_count))
done

echo "FIGURE match_latency_netlist $worst"
echo "FIGURE match_count_netlist $count"
echo "latency-netlist: $verdict $netlist: $count matches, worst $worst cycles, limit $limit, ${elapsed} s"
[ "$verdict" = PASS ]
