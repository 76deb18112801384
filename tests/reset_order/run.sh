#!/bin/sh
# The reset order of u_decoder.no_distance, seen on the RTL over the match
# latency test's pages (tests/latency/cve_latency_tb.sv), in all four lanes.
# This stands in for sign-off's equivalence proof of mutant 23, which can run
# out of its fixed CPU time (runs/lane-mutants.rst). It passes when every
# lane's decoder read no_distance at least once and never before a tree swap
# since reset.
# Usage: tests/reset_order/run.sh [--decoder FILE] [--out DIR]
# --decoder puts FILE in place of rtl/cve_lane_decoder.sv, to see the check fail.
set -e
out=build/reset_order
decoder=rtl/cve_lane_decoder.sv
while [ $# -gt 0 ]; do
  case "$1" in
    --decoder) decoder=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "reset_order: FAIL unknown argument $1"; exit 1 ;;
  esac
done
mkdir -p $out
files=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] if f == 'rtl/cve_lane_decoder.sv' else f for f in json.load(open('design.json'))['files']))" "$decoder")

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  --Mdir $out/obj -o reset_order -j 2 --top-module cve_latency_tb \
  rtl/models/*.sv $files tests/latency/cve_latency_probe.sv tests/latency/cve_latency_tb.sv \
  tests/reset_order/cve_reset_order_probe.sv tests/reset_order/bind.sv \
  > $out/build.log 2>&1 || { tail -n 20 $out/build.log; echo "reset_order: FAIL the bench did not build"; exit 1; }

$out/obj/reset_order > $out/run.log 2>&1 || true
grep -E '^(MISS|RESET_ORDER)' $out/run.log || true
python3 - "$out/run.log" <<'PY'
import re, sys
lines = open(sys.argv[1]).read().splitlines()
probes = [re.match(r"RESET_ORDER (\S+) reads (\d+) early (\d+)$", line) for line in lines if line.startswith("RESET_ORDER")]
if len(probes) != 4 or not all(probes):
    print(f"reset_order: FAIL {len(probes)} probe reports, not 4 readable ones")
    sys.exit(1)
bad = [m.group(1) for m in probes if int(m.group(2)) == 0 or int(m.group(3)) != 0]
reads = sum(int(m.group(2)) for m in probes)
if bad:
    print(f"reset_order: FAIL {', '.join(bad)}: no read, or a read before any tree swap since reset")
    sys.exit(1)
print(f"reset_order: PASS 4 decoders, {reads} reads of no_distance, none before a tree swap since reset")
PY
