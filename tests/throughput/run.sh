#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/../.."

fail() {
  echo "throughput: $*"
  echo "THROUGHPUT FAIL"
  exit 1
}

# PASS BARS
# Every verdict matches the model at both widths, and no page is slower at 8
# bytes than at 4. A page of zeros is 4,096 bytes of matches, 1,024 windows at
# 4 bytes and 512 at 8, so at 8 bytes it must take at least 500 cycles fewer.
# The header and the table build ahead of the first match (about 350 cycles)
# do not depend on the width.
zeros_saving=500

out=build/throughput
for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p $out || fail "cannot create $out"

# COMPILE
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/cve_lane.json'))['files']))") \
  || fail "cannot read designs/cve_lane.json"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --Mdir $out/obj -o throughput -j 2 --top-module cve_throughput_tb \
  rtl/models/*.sv $files tests/throughput/cve_throughput_bench.sv tests/throughput/cve_throughput_tb.sv \
  > $out/build.log 2>&1 || { tail -n 20 $out/build.log; fail "compile, see $out/build.log"; }

# RUN
# Extra arguments go to the simulation, for example +cases=FOLDER.
timeout 600 $out/obj/throughput "$@" > $out/run.log 2>&1
status=$?
grep '^MISS' $out/run.log
grep '^FIGURE [^ ]* bytes=4 ' $out/run.log
grep '^FIGURE [^ ]* bytes=8 ' $out/run.log
[ $status -eq 0 ] || fail "simulation ended with status $status, see $out/run.log"
grep -qx 'PAGES PASS' $out/run.log || fail "the testbench found a miss, see $out/run.log"

# COMPARE
awk -v zeros_saving=$zeros_saving '
  $1 == "FIGURE" && $3 == "bytes=4" { if (!($2 in narrow)) order[++count] = $2; narrow[$2] = substr($4, 8) + 0 }
  $1 == "FIGURE" && $3 == "bytes=8" { wide[$2] = substr($4, 8) + 0 }
  END {
    printf "%-10s %8s %8s %7s\n", "page", "4 bytes", "8 bytes", "8 / 4"
    bad = 0
    zeros = 0
    for (i = 1; i <= count; i++) {
      page = order[i]
      if (!(page in wide) || narrow[page] == 0) {
        missed[++bad] = page " has no figure at 8 bytes"
        continue
      }
      printf "%-10s %8d %8d %6.1f%%\n", page, narrow[page], wide[page], 100 * wide[page] / narrow[page]
      if (wide[page] > narrow[page])
        missed[++bad] = page " is slower at 8 bytes than at 4"
      if (page ~ /^zeros_/) {
        zeros++
        if (narrow[page] - wide[page] < zeros_saving)
          missed[++bad] = sprintf("%s at 8 bytes saves %d cycles of %d at 4 bytes, fewer than %d",
                                  page, narrow[page] - wide[page], narrow[page], zeros_saving)
      }
    }
    if (zeros == 0)
      missed[++bad] = "no page of zeros measured"
    for (i = 1; i <= bad; i++)
      print "throughput: " missed[i]
    exit bad > 0
  }' $out/run.log || fail "a pass bar is missed"

echo "THROUGHPUT PASS"
