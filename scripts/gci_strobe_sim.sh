#!/usr/bin/env bash
# Strobe bench: a strobe at every offset near the end of a middle bin and of the last bin
set -euo pipefail
cd "$(dirname "$0")/.."

out=${GCI_STROBE_OUT:-build/strobe_sim}
rtl_dir=${GCI_RTL_DIR:-rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + f[3:] for f in json.load(open("design.json"))["files"]
                  if not f.endswith("gci_chip.sv")))' $rtl_dir)

# Check the vectors against the model
echo "strobe-sim: comparing tests/strobe with fresh model output"
python3 model/gci_strobe_vectors.py --check tests/strobe

# Build the bench
echo "strobe-sim: building from $rtl_dir"
mkdir -p $out
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module gci_strobe_tb --Mdir $out/obj -o bench \
  tests/unit/gci_strobe_tb.sv $rtl $sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
  > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }

# Run it and read the verdict from the last BENCH line, which the simulator's report follows
echo "strobe-sim: running, log in $out/run.log"
timeout 240 $out/obj/bench +strobe=tests/strobe > $out/run.log 2>&1 || true
grep "^strobe bench: .*searches, \|offset not hit\|every target\|that fail" $out/run.log || true
if [ "$(grep "^BENCH" $out/run.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "ERROR\|%Error\|Assertion failed" $out/run.log; then
  echo "strobe-sim: PASS"
else
  grep "ERROR" $out/run.log | head -60 || true
  echo "strobe-sim: FAIL, see $out/run.log"
  exit 1
fi
