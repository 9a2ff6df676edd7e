#!/usr/bin/env bash
# Sign tree unit bench at each lane count
set -euo pipefail
cd "$(dirname "$0")/.."

out=${GCI_TREE_OUT:-build/tree_sim}
tree=${GCI_TREE_RTL:-rtl/gci_sign_tree.sv}
failures=0

# Check the vectors against the model
echo "tree-sim: comparing tests/tree with fresh model output"
python3 model/gci_tree_vectors.py --check tests/tree

# Build the bench for one lane count
build() {
  local lanes=$1
  echo "tree-sim: building LANES=$lanes from $tree"
  mkdir -p $out/$lanes
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style +define+GCI_TREE_LANES=$lanes \
    --top-module gci_sign_tree_tb --Mdir $out/$lanes/obj -o bench tests/unit/gci_sign_tree_tb.sv $tree \
    > $out/$lanes/build.log 2>&1 || { tail -20 $out/$lanes/build.log; exit 1; }
}

# Read a run's verdict from its last BENCH line, which the simulator's report follows
verdict() {
  local log=$1
  if [ "$(grep "^BENCH" $log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "ERROR\|%Error\|Assertion failed" $log; then
    echo pass
  else
    echo fail
  fi
}

for lanes in ${GCI_LANES:-8 7 6}; do
  build $lanes
  timeout 120 $out/$lanes/obj/bench +tree=tests/tree/lanes$lanes > $out/$lanes/run.log 2>&1 || true
  grep "^tree bench: [0-9]* records checked" $out/$lanes/run.log || true
  if [ "$(verdict $out/$lanes/run.log)" = pass ]; then
    echo "tree-sim: LANES=$lanes PASS"
  else
    grep "ERROR" $out/$lanes/run.log | head -10 || true
    echo "tree-sim: LANES=$lanes FAIL, see $out/$lanes/run.log"
    failures=$((failures + 1))
  fi
done

# Corrupt one expected word, which must fail the run on that record alone
# Record 5 is the last of the random scenario. Bit 0 of its record A is the lowest bit of the noise sum.
echo "tree-sim: bad input, record 5 with one noise bit flipped"
[ -x $out/8/obj/bench ] || build 8
rm -rf $out/bad && mkdir -p $out/bad && cp tests/tree/lanes8/*.hex $out/bad/
python3 - $out/bad/expect.hex <<'EOF'
import sys
lines = open(sys.argv[1]).read().split()
lines[5] = f"{int(lines[5], 16) ^ 1 << 64:048x}"
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
EOF
timeout 120 $out/8/obj/bench +tree=$out/bad > $out/bad/run.log 2>&1 || true
errors=$(grep -c "^ERROR" $out/bad/run.log || true)
good_errors=$(grep -c "^ERROR" $out/8/run.log || true)
if [ "$(verdict $out/bad/run.log)" = pass ]; then
  echo "tree-sim: bad input PASSED, the bench misses a wrong record"
  failures=$((failures + 1))
elif grep -q "ERROR cycle [0-9]*: record 5 A is" $out/bad/run.log && [ "$errors" = $((good_errors + 1)) ]; then
  grep "record 5 A is" $out/bad/run.log
  echo "tree-sim: bad input failed as it must, on record 5 alone"
else
  echo "tree-sim: bad input broke the run elsewhere, see $out/bad/run.log"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "tree-sim: FAIL, $failures runs failed"
  exit 1
fi
echo "tree-sim: PASS"
