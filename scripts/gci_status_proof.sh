#!/usr/bin/env bash
# BIST status order proof
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/gci_status_proof.sh [--bad]"
bad=0
while [ $# -gt 0 ]; do
  case "$1" in
    --bad)
      bad=1
      shift
      ;;
    -h|--help)
      echo "$usage"
      exit 0
      ;;
    *)
      echo "$usage"
      exit 2
      ;;
  esac
done

rtl=${GCI_STATUS_RTL:-rtl}
out=$(realpath -m "${GCI_STATUS_OUT:-build/status_proof}/$([ $bad = 1 ] && echo bad || echo good)")
time_limit=${GCI_STATUS_TIMEOUT:-600}

say() {
  echo "status proof: $1"
}

give_up() {
  say "$1"
  say "FAIL"
  exit 1
}

for tool in sby yosys python3 timeout; do
  command -v $tool > /dev/null || give_up "$tool is not on PATH"
done
for file in "$rtl/gci_sync.sv" "$rtl/gci_mbist.sv" tests/status/gci_status_order.sv; do
  [ -f "$file" ] || give_up "$file is missing"
done
rm -rf "$out"
mkdir -p "$out/src"
cp "$rtl/gci_sync.sv" "$rtl/gci_mbist.sv" tests/status/gci_status_order.sv "$out/src/"

# Let busy fall before done rises, which must break the order
if [ $bad = 1 ]; then
  python3 - "$out/src/gci_mbist.sv" <<'PY' || give_up "the bad edit does not apply"
import sys
path = sys.argv[1]
text = open(path).read()
before = "bist_busy && !run_busy && !(run_done && !bist_done) && "
if text.count(before) != 1:
    sys.exit(f"{path}: the busy fall rule occurs {text.count(before)} times, not once")
open(path, "w").write(text.replace(before, "bist_busy && !run_busy && "))
PY
  say "bad copy: busy may fall before done rises"
fi

# Prove every property from reset with PDR
cat > "$out/status.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top gci_mbist gci_sync.sv gci_mbist.sv gci_status_order.sv
prep -top gci_mbist
async2sync

[files]
$out/src/gci_sync.sv
$out/src/gci_mbist.sv
$out/src/gci_status_order.sv
SBY
say "proving the status order of $rtl/gci_mbist.sv with sby and abc pdr, time limit $time_limit s"
timeout "$time_limit" sby -f "$out/status.sby" > "$out/sby.log" 2>&1
status=$?

# Verdict
[ $status -ne 124 ] || give_up "time-out after $time_limit s, so the proof is undecided"
properties=$(grep -c 'cell $assert' "$out/status/model/design_prep.il" 2>/dev/null)
[ "${properties:-0}" -eq 5 ] || give_up "${properties:-no} properties in the model instead of 5, see $out/sby.log"
say "5 properties: one_change fail_under_done fail_final done_true cancel_after_reset"
if grep -q "DONE (FAIL" "$out/sby.log"; then
  give_up "a property fails: $(grep -o 'Assert failed in [^ ]*: [^ ]*' "$out/sby.log" | sort -u | paste -sd ' ')"
fi
grep -q "DONE (PASS, rc=0)" "$out/sby.log" || give_up "sby gave no pass, see $out/sby.log"
say "every property holds in every state reached from reset"
say "PASS"
