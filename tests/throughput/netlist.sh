#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/../.."

fail() {
  echo "throughput-netlist: FAIL $*"
  exit 1
}

# ARGUMENTS
# --bytes sets MATCH_BYTES of the RTL lane that the netlist must match cycle for cycle.
usage="usage: tests/throughput/netlist.sh [--netlist FILE] [--bytes 4|8] [--cases FOLDER] [--platform FOLDER] [--out FOLDER] [--seconds N]"

netlist=build/cve_lane/final.v
bytes=8
cases=tests/cases
platform=build/platform
out=build/throughput/netlist
seconds=1800

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$usage"
  case "$1" in
    --netlist)  netlist=$2 ;;
    --bytes)    bytes=$2 ;;
    --cases)    cases=$2 ;;
    --platform) platform=$2 ;;
    --out)      out=$2 ;;
    --seconds)  seconds=$2 ;;
    *)          fail "$usage" ;;
  esac
  shift 2
done

[ "$bytes" = 4 ] || [ "$bytes" = 8 ] || fail "--bytes must be 4 or 8"
[ -f "$netlist" ] || fail "missing $netlist"
for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
rm -rf "$out/obj" "$out/run.log"
mkdir -p "$out" || fail "cannot create $out"

# CELL MODELS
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
  --Mdir "$out/obj" -o throughput -j 4 --top-module cve_throughput_netlist_tb -GBYTES=$bytes \
  rtl/models/fakeram_256x64.sv rtl/models/fakeram7_128x64.sv "$out/cells.v" $files "$out/cve_lane_netlist.v" \
  tests/throughput/cve_throughput_bench.sv tests/throughput/cve_throughput_netlist_tb.sv \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; fail "compile, see $out/build.log"; }

# RUN
start=$(date +%s)
timeout "$seconds" "$out/obj/throughput" +cases="$cases" > "$out/run.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
grep '^MISS' "$out/run.log"
grep '^FIGURE [^ ]* netlist ' "$out/run.log"
[ $status -eq 0 ] || fail "simulation ended with status $status after ${elapsed} s, see $out/run.log"
grep -qx 'PAGES PASS' "$out/run.log" || fail "the testbench found a miss, see $out/run.log"

# COMPARE
# Every page must take exactly as many cycles on the netlist as on the RTL.
awk -v bytes=$bytes '
  $1 == "FIGURE" && $3 == "bytes=" bytes { if (!($2 in rtl)) order[++count] = $2; rtl[$2] = substr($4, 8) + 0 }
  $1 == "FIGURE" && $3 == "netlist" { netlist[$2] = substr($4, 8) + 0 }
  END {
    printf "%-10s %8s %8s\n", "page", "RTL " bytes, "netlist"
    bad = 0
    for (i = 1; i <= count; i++) {
      page = order[i]
      if (!(page in netlist)) {
        missed[++bad] = page " has no netlist figure"
        continue
      }
      printf "%-10s %8d %8d\n", page, rtl[page], netlist[page]
      if (netlist[page] != rtl[page])
        missed[++bad] = sprintf("%s takes %d cycles on the netlist, %d on the RTL at %d bytes",
                                page, netlist[page], rtl[page], bytes)
    }
    if (count == 0)
      missed[++bad] = "no page measured"
    for (i = 1; i <= bad; i++)
      print "throughput-netlist: " missed[i]
    exit bad > 0
  }' "$out/run.log" || fail "$netlist: cycles differ from the RTL at $bytes bytes"

echo "throughput-netlist: PASS $netlist: every page as on the RTL at $bytes bytes, ${elapsed} s"
