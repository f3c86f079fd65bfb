#!/bin/sh
# Repeat run 029: bind the latency probe into scratch copies of release 1.0
# and release 2.1 and reduce their logs. Not part of the build or of CI.
# usage: runs/029-latency/measure.sh OUT_DIR   (from the repository's root)
set -eu
out=$(realpath -m "${1:?usage: measure.sh OUT_DIR}")
here=runs/029-latency
jobs=8
rm -rf "$out" && mkdir -p "$out/r10" "$out/r21"
cp -r rtl model tb "$out/r10/"
make --no-print-directory fast-src FAST_DIR="$out/fast" > "$out/fast-src.log"
cp -r "$out/fast/src/rtl" "$out/fast/src/model" "$out/fast/src/tb" "$out/r21/"
# each release at its own core clock
period_r10=0.6734
period_r21=0.6121
for r in r10 r21; do
  eval period=\$period_$r
  cp $here/qnt_tb_latency.svh "$out/$r/tb/"
  sed -i 's/"smallblocks", "ties"/&, "latency", "latency_steady"/' "$out/$r/tb/qnt_tb_tests.svh"
  sed -i 's/^\( *\)`include "qnt_tb_exceptions.svh"/&\n\1`include "qnt_tb_latency.svh"/' "$out/$r/tb/qnt_tb.sv"
  grep -q '"latency_steady"' "$out/$r/tb/qnt_tb_tests.svh"
  grep -q 'qnt_tb_latency.svh' "$out/$r/tb/qnt_tb.sv"
  make --no-print-directory bench-build BENCH_ROOT="$out/$r" BENCH_DIR="$out/$r/bench" BENCH_JOBS=$jobs \
    BENCH_CHECKS="$out/$r/tb/qnt_tb_held_data.sv $(pwd)/$here/qnt_latency_probe.sv" > "$out/$r/build.out"
  for t in latency latency_steady; do
    (cd "$out/$r/bench" && ./obj/Vqnt_tb +test=$t +seed=1 +period_ns=$period > $t.log 2>&1) || true
    python3 $here/reduce.py "$out/$r/bench/$t.log" > "$out/$r/$t.txt"
  done
done
for t in latency latency_steady; do
  cmp "$out/r10/$t.txt" "$out/r21/$t.txt" && echo "$t: release 1.0 and release 2.1 give the same counts"
done
# fetches in each run of the testbench's smallblocks, on release 2.1
mkdir -p "$out/r21/bench/tests" && ln -sfn "$(pwd)/tests/cases" "$out/r21/bench/tests/cases"
(cd "$out/r21/bench" && ./obj/Vqnt_tb +test=smallblocks +seed=1 +period_ns=0.6121 > smallblocks.log 2>&1) || true
grep -qx "BENCH PASS" "$out/r21/bench/smallblocks.log"
awk '/ FETCH /{n++} /^FIGURE/{print $2, $3, "fetches", n+0; n=0}' "$out/r21/bench/smallblocks.log" | tee "$out/r21/smallblocks_fetches.txt"
test -s "$out/r21/smallblocks_fetches.txt"
