#!/usr/bin/env bash
# Sequential equivalence of a surviving mutant
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/gci_mutant_equiv.sh [--mutant index2|pass0|din_decode|data_zero|bin_end|bin_end62]"
mutant=index2
while [ $# -gt 0 ]; do
  case "$1" in
    --mutant)
      mutant=${2:-}
      shift 2 || { echo "$usage"; exit 2; }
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

out=${GCI_EQUIV_OUT:-build/mutant_equiv}/$mutant
# Name the folder absolutely, since sby reads the files from a folder of its own
out=$(realpath -m "$out")
time_limit=${GCI_EQUIV_TIMEOUT:-600}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

say() {
  echo "mutant equiv: $1"
}

give_up() {
  say "$1"
  say "FAIL"
  exit 1
}

# Append the reading of one side of the core, with the units in $cut as black boxes cut out
read_core_side() {
  cat >> "$out/equiv.ys" <<EOF
# Read the $1 core with the other units as black boxes
read_verilog -lib $out/cells.v
read_slang --top gci_core $cut $2
hierarchy -top gci_core
proc
$3
opt_clean
expose -evert gci_core/t:gci_*
opt_clean
select -assert-none gci_core/t:gci_*
tee -q -o $out/$1.ports select -list gci_core/x:*
tee -q -o $out/$1.clocks select -list gci_core/t:*dff* %ci1:+[CLK] gci_core/w:* %i
rename gci_core $1
design -stash $1

EOF
}

# Pick the unit and its edits, as pairs of old and new text
case "$mutant" in
  index2)
    unit=gci_sequencer
    edits=("schedule_bin_start <= index == 6'd0 && pass == 4'd0;"
      "schedule_bin_start <= {index[5:3], 1'b0, index[1:0]} == 6'd0 && pass == 4'd0;")
    ;;
  pass0)
    unit=gci_sequencer
    edits=("schedule_bin_start <= index == 6'd0 && pass == 4'd0;"
      "schedule_bin_start <= index == 6'd0 && {pass[3:1], 1'b0} == 4'd0;")
    ;;
  din_decode)
    # The sign-off command's mutant inverts the match of ENABLE_IDLE in the next-state logic of din_value alone,
    # so din_value loads the data word in every other state while run is seen and the march is not complete.
    unit=gci_mbist
    edits=($'      endcase\n    end\n  end\n\n  assign bist_din'
      $'      endcase\n      din_value <= state != ENABLE_IDLE && run_sync && !march_complete ? operation_value : din_value;\n    end\n  end\n\n  assign bist_din')
    ;;
  data_zero)
    unit=gci_mbist
    edits=($'            state <= EXIT_IDLE;\n          end else begin\n            state     <= MARCH;'
      $'            state <= EXIT_IDLE;\n            din_value <= operation_value;\n          end else begin\n            state     <= MARCH;'
      $'            bist_addr <= address;\n            din_value <= operation_value;\n'
      $'            bist_addr <= address;\n')
    ;;
  bin_end)
    unit=gci_core
    edits=("assign bin_ended = result_valid[LAST_LANE] && result_hypothesis[6*LAST_LANE +: 6] == 6'd63;"
      "assign bin_ended = result_valid[LAST_LANE];")
    ;;
  bin_end62)
    unit=gci_core
    edits=("assign bin_ended = result_valid[LAST_LANE] && result_hypothesis[6*LAST_LANE +: 6] == 6'd63;"
      "assign bin_ended = result_valid[LAST_LANE] && result_hypothesis[6*LAST_LANE +: 6] == 6'd62;")
    ;;
  *)
    echo "$usage"
    give_up "unknown mutant '$mutant'"
    ;;
esac

for tool in yosys python3 timeout; do
  command -v $tool > /dev/null || give_up "$tool is not on PATH"
done
rm -rf "$out"
mkdir -p "$out/gold" "$out/gate"
cp rtl/*.sv "$out/gold/"
cp rtl/*.sv "$out/gate/"

# Apply the edits to the gate copy, each of which must match exactly once
python3 - "$out/gate/$unit.sv" "${edits[@]}" <<'EOF' || give_up "the edit does not apply"
import sys
path, edits = sys.argv[1], sys.argv[2:]
text = open(path).read()
for before, after in zip(edits[0::2], edits[1::2]):
    if text.count(before) != 1:
        sys.exit(f"{path}: '{before}' occurs {text.count(before)} times, not once")
    text = text.replace(before, after)
open(path, "w").write(text)
EOF
say "gate: $(diff "$out/gold/$unit.sv" "$out/gate/$unit.sv" | grep '^[<>]' | sed 's/^\([<>]\) */\1 /' | paste -sd ' ')"

# Port stubs of the kit cells below the cut units
cat > "$out/cells.v" <<'EOF'
module sg13g2_slgcp_1 (output GCLK, input CLK, input GATE, input SCE);
endmodule
module sg13g2_mux2_1 (output X, input A0, input A1, input S);
endmodule
module RM_IHPSG13_1P_1024x32_c2_bm_bist (input A_CLK, A_MEN, A_WEN, A_REN, input [9:0] A_ADDR, input [31:0] A_DIN,
  input A_DLY, output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN,
  A_BIST_REN, input [9:0] A_BIST_ADDR, input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM);
endmodule
module RM_IHPSG13_1P_512x64_c2_bm_bist (input A_CLK, A_MEN, A_WEN, A_REN, input [8:0] A_ADDR, input [63:0] A_DIN,
  input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN,
  A_BIST_REN, input [8:0] A_BIST_ADDR, input [63:0] A_BIST_DIN, input [63:0] A_BIST_BM);
endmodule
EOF
files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.endswith("gci_chip.sv")))')

if [ "$unit" = gci_sequencer ]; then
  top=gci_core
  bounded=5
  start="a start of zeros"
  points="cut points and ports"

  # Every unit of the core except the sequencer and the crossbar is cut out. Its input pins become outputs of
  # the compared logic and its output pins free inputs, so the proof holds for anything those units do.
  cut=""
  for cut_unit in gci_reset_sync gci_clock_mux gci_link_clock gci_cfg_ring gci_link_rx gci_sample_buffer gci_lane \
    gci_sign_tree gci_result_buffer gci_out_port gci_tap gci_mbist; do
    cut="$cut --blackboxed-module $cut_unit"
  done

  # The three registers of the bin start flag are the mutated signal itself, so they are left unmatched
  cat > "$out/unmatched.txt" <<'EOF'
u_sequencer.schedule_bin_start
u_sequencer.delay_bin_start
u_sequencer.stream_bin_start
u_xbar.stream_bin_start
stream_bin_start
EOF

  for side in gold gate; do
    side_files=""
    for file in $files; do
      side_files="$side_files $out/$side/$(basename "$file")"
    done
    read_core_side $side "$side_files" "chformal -remove"
  done

  cat >> "$out/equiv.ys" <<EOF
# Check the first five cycles from a common start of zeros, registers included
# Merging the cells the two copies share keeps the problem small enough for the solver.
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
expose -dff -shared gold/w:* gate/w:* %u gold/w:*schedule_bin_start gold/w:*delay_bin_start gold/w:*stream_bin_start \
  gate/w:*schedule_bin_start gate/w:*delay_bin_start gate/w:*stream_bin_start %u %u %u %u %u %d
miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter
hierarchy -top miter
async2sync
opt_merge -share_all
opt -fast
sat -verify -prove-asserts -set-init-zero -seq 5 -timeout 300 miter
design -reset

# Prove by induction that the matched signals never part
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -blacklist $out/unmatched.txt gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 5
equiv_induct -seq 5
tee -o $out/status.txt equiv_status
equiv_status -assert
EOF

elif [ "$unit" = gci_core ]; then
  top=gci_core
  bounded=5
  start="a reset"
  points="cut points and ports"

  # The sequencer, the crossbar and the lanes are kept, every other unit is cut out as above
  cut=""
  for cut_unit in gci_reset_sync gci_clock_mux gci_link_clock gci_cfg_ring gci_link_rx gci_sample_buffer \
    gci_sign_tree gci_result_buffer gci_out_port gci_tap gci_mbist; do
    cut="$cut --blackboxed-module $cut_unit"
  done
  gold_files=""
  gate_files=""
  for file in $files; do
    gold_files="$gold_files $out/gold/$(basename "$file")"
    gate_files="$gate_files $out/gate/$(basename "$file")"
  done

  # Take the gate's flag as an expression of the gold core
  command -v sby > /dev/null || give_up "sby is not on PATH"
  gate_flag=$(sed -n 's/^ *assign bin_ended = \(.*\);$/\1/p' "$out/gate/gci_core.sv")
  [ -n "$gate_flag" ] && [ "$(printf '%s\n' "$gate_flag" | wc -l)" -eq 1 ] ||
    give_up "the gate does not assign bin_ended exactly once"
  grep -qF "FINISH = 3'd5," "$out/gold/gci_sequencer.sv" || give_up "the sequencer no longer encodes FINISH as 3'd5"

  # The sequencer reads bin_ended only through search_ending, and that only in FINISH. Outside FINISH the two
  # flags may differ, so the proof needs only that the two versions of search_ending agree there.
  cat > "$out/agreement.sv" <<EOF
// Bin end agreement in FINISH
module gci_bin_end_agreement (
  input logic       clk,
  input logic       rst_n,
  input logic       finishing,
  input logic [7:0] search_bins,
  input logic [7:0] ended_bin,
  input logic       bin_ended,
  input logic       gate_bin_ended
);

  logic started = 1'b0;
  logic last_bin;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign last_bin = ended_bin + 8'd1 == search_bins;

  always_comb begin
    if (!started) reset_first: assume (!rst_n);
    if (finishing) flags_agree: assert ((bin_ended && last_bin) == (gate_bin_ended && last_bin));
  end

endmodule

bind gci_core gci_bin_end_agreement u_agreement (
  .clk            (clk),
  .rst_n          (core_rst_n),
  .finishing      (u_sequencer.state == 3'd5),
  .search_bins    (search_bins),
  .ended_bin      (ended_bin),
  .bin_ended      (bin_ended),
  .gate_bin_ended ($gate_flag)
);
EOF

  # Prove the agreement on the gold core from a reset
  # Only the logic that reaches the assertion is kept, and PDR finds the invariant that links the last lane to the
  # sequencer's schedule.
  proof_limit=${GCI_EQUIV_PDR_TIMEOUT:-1800}
  cat > "$out/agreement.sby" <<EOF
[options]
mode prove

[engines]
abc pdr

[script]
read_verilog -lib $out/cells.v
read_slang --top gci_core $cut $gold_files $out/agreement.sv
hierarchy -top gci_core
proc
chformal -remove gci_core/t:\$check gci_core/c:u_agreement.* %d
select -assert-count 2 gci_core/t:\$check
expose -evert gci_core/t:gci_*
select -assert-none gci_core/t:gci_*
delete -output gci_core/o:*
opt_clean
EOF
  say "proving the flag agreement in FINISH with sby and abc pdr, time limit $proof_limit s"
  timeout "$proof_limit" sby -f -d "$out/agreement" "$out/agreement.sby" > "$out/agreement.log" 2>&1
  agreement=$?
  [ $agreement -ne 124 ] || give_up "time-out after $proof_limit s, so the agreement is undecided"
  grep -o "summary: Elapsed clock time.*" "$out/agreement.log" | sed 's/^summary: /agreement: /' | while read -r line; do
    say "$line"
  done
  if grep -q "DONE (FAIL" "$out/agreement.log"; then
    step=$(sed -n 's/.*failed assertion .* step \([0-9]*\)$/\1/p' "$out/agreement.log" | head -1)
    give_up "the two flags differ in FINISH at step ${step:-?} from reset, see $out/agreement/engine_0/trace.vcd"
  fi
  grep -q "DONE (PASS, rc=0)" "$out/agreement.log" || give_up "sby gave no verdict, see $out/agreement.log"
  say "the flags agree in FINISH in every state reached from reset"

  # Give the gold side the agreement as an assumption and compare the two cores
  # The flag, the sequencer's copy and search_ending are the mutated signal, so they are left unmatched.
  cat > "$out/unmatched.txt" <<'EOF'
bin_ended
u_sequencer.bin_ended
u_sequencer.search_ending
EOF

  for side in gold gate; do
    if [ $side = gold ]; then
      side_files="$gold_files $out/agreement.sv"
      formal="chformal -remove gci_core/t:\$check gci_core/c:u_agreement.flags_agree %d
chformal -lower
chformal -assert2assume
select -assert-count 1 gci_core/t:\$assume"
    else
      side_files=$gate_files
      formal="chformal -remove"
    fi
    read_core_side $side "$side_files" "memory
$formal"
  done

  cat >> "$out/equiv.ys" <<EOF
# Check the first five cycles after a reset from any state, registers included
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
expose -dff -shared gold/w:* gate/w:* %u
miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter
hierarchy -top miter
async2sync
opt_merge -share_all
opt -fast
sat -verify -prove-asserts -set-assumes -set-at 1 in_u_core_reset.rst_n_sync 0 -seq 5 -timeout 300 miter
design -reset

# Prove by induction that the matched signals never part while the agreement holds
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -blacklist $out/unmatched.txt gold gate equiv
hierarchy -top equiv
select -assert-count 1 equiv/t:\$assume
async2sync
equiv_simple -set-assumes -seq 5
equiv_induct -set-assumes -seq 5
tee -o $out/status.txt equiv_status
equiv_status -assert
EOF

else
  top=gci_mbist_written
  bounded=20
  start="reset"
  points="ports"

  # Compare the BIST data only when a macro can take it
  # In the kit's SRAM model a macro uses A_BIST_DIN only with A_BIST_EN high, in a write at the rising A_BIST_CLK
  # with A_BIST_MEN and A_BIST_WEN high, which is also the only write-through to A_DOUT. The core wires bist_en,
  # bist_wen, bist_men[i], clk and bist_din straight to these pins of the ten macros, and bits 63:32 of the data
  # reach only the two result memories (bist_men[9:8]). Both facts are checked below before the proof.
  sram=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  [ -f "$sram" ] || give_up "kit model $sram is missing"
  for line in "assign DIN_MUX=(A_BIST_EN==1'b1)?A_BIST_DIN:A_DIN;" "if(MEN_MUX==1'b1 && WEN_MUX==1'b1) begin"; do
    grep -qF "$line" "$sram" || give_up "the SRAM model lacks '$line', so the write condition must be decided again"
  done

  # Read the core with the units as black boxes and trace the BIST pins to the macros
  cut=""
  for cut_unit in gci_reset_sync gci_clock_mux gci_link_clock gci_cfg_ring gci_link_rx gci_sequencer gci_xbar gci_lane \
    gci_sign_tree gci_out_port gci_tap gci_mbist; do
    cut="$cut --blackboxed-module $cut_unit"
  done
  side_files=""
  for file in $files; do
    side_files="$side_files $out/gold/$(basename "$file")"
  done
  timeout "$time_limit" yosys -q -l "$out/wiring.log" -p "read_verilog -lib $out/cells.v; read_slang --top gci_core \
    $cut $side_files; hierarchy -top gci_core; proc; opt_clean; write_json $out/core.json" > /dev/null 2>&1 ||
    give_up "cannot read the core, see $out/wiring.log"
  wiring=$(python3 - "$out/core.json" <<'EOF'
import json, sys
core = json.load(open(sys.argv[1]))["modules"]["gci_core"]
cells = core["cells"]
bist = cells["u_mbist"]["connections"]
data = bist["bist_din"]
macros = {name: cell["connections"] for name, cell in cells.items() if cell["type"].startswith("RM_IHPSG13_")}
problems = []
if len(macros) != 10:
    problems.append(f"{len(macros)} macros instead of 10")
for name, pins in sorted(macros.items()):
    for pin, port in (("A_BIST_EN", "bist_en"), ("A_BIST_WEN", "bist_wen"), ("A_BIST_CLK", "clk")):
        if pins[pin] != bist[port]:
            problems.append(f"{name}.{pin} is not the BIST's {port}")
    if len(pins["A_BIST_MEN"]) != 1 or pins["A_BIST_MEN"][0] not in bist["bist_men"]:
        problems.append(f"{name}.A_BIST_MEN is not a bit of the BIST's bist_men")
        continue
    select = bist["bist_men"].index(pins["A_BIST_MEN"][0])
    for bit in pins["A_BIST_DIN"]:
        if bit not in data:
            problems.append(f"{name}.A_BIST_DIN is not taken from the BIST's bist_din")
            break
        if data.index(bit) >= 32 and select < 8:
            problems.append(f"{name} takes bist_din[63:32] under bist_men[{select}]")
            break

# Every other load of the data bits is a fault in the argument
data_bits = {bit for bit in data if isinstance(bit, int)}
for name, cell in cells.items():
    for pin, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(pin, "input") == "output" or not data_bits & set(bits):
            continue
        if not (name in macros and pin == "A_BIST_DIN"):
            problems.append(f"{name}.{pin} reads bist_din")
for name, port in core["ports"].items():
    if data_bits & set(port["bits"]):
        problems.append(f"core port {name} carries bist_din")
print("; ".join(problems) if problems else f"{len(macros)} macros take bist_din only at A_BIST_DIN")
sys.exit(1 if problems else 0)
EOF
  ) || give_up "the BIST pins do not reach the macros as the proof assumes: $wiring"
  say "$wiring"

  # Mask the data outside macro writes, once for each half of the word
  cat > "$out/written.sv" <<'EOF'
// Memory BIST with its data seen only in writes
module gci_mbist_written (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_run,
  input  logic [9:0]   bist_select,
  input  logic [9:0]   bist_last,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_run_core,
  output logic [9:0]   bist_fail,
  output logic         bist_request,
  input  logic         bist_grant,
  output logic         bist_en,
  output logic [9:0]   bist_men,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic [9:0]   bist_addr,
  output logic [63:0]  bist_din_written,
  input  logic [255:0] bank_bist_read,
  input  logic [127:0] result_bist_read
);

  logic [63:0] bist_din;

  gci_mbist u_mbist (.*);

  assign bist_din_written[31:0]  = bist_en && bist_wen && |bist_men ? bist_din[31:0] : '0;
  assign bist_din_written[63:32] = bist_en && bist_wen && |bist_men[9:8] ? bist_din[63:32] : '0;

endmodule
EOF

  # The data register and the compare stage that copies it are the mutated signal, so they are left unmatched
  cat > "$out/unmatched.txt" <<'EOF'
bist_din
u_mbist.bist_din
u_mbist.din_value
u_mbist.compare_value1
EOF

  for side in gold gate; do
    cat >> "$out/equiv.ys" <<EOF
# Read the $side unit with its data masked
read_slang --top gci_mbist_written $out/$side/gci_sync.sv $out/$side/gci_mbist.sv $out/written.sv
hierarchy -top gci_mbist_written
proc
chformal -remove
opt_clean
tee -q -o $out/$side.ports select -list gci_mbist_written/x:*
tee -q -o $out/$side.clocks select -list gci_mbist_written/t:*dff* %ci1:+[CLK] gci_mbist_written/w:* %i
rename gci_mbist_written $side
design -stash $side

EOF
  done

  cat >> "$out/equiv.ys" <<EOF
# Check the first $bounded cycles after a reset from any state, registers included
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
expose -dff -shared gold/w:* gate/w:* %u gold/w:u_mbist.din_value gold/w:u_mbist.compare_value1 \
  gate/w:u_mbist.din_value gate/w:u_mbist.compare_value1 %u %u %u %d
miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter
hierarchy -top miter
async2sync
opt -fast
sat -verify -prove-asserts -set-at 1 in_rst_n 0 -seq $bounded -timeout 300 miter
design -reset

# Prove by induction that the matched signals never part
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -blacklist $out/unmatched.txt gold gate equiv
hierarchy -top equiv
tee -q -o $out/uncompared.txt select -list equiv/o:* equiv/t:\$equiv %co1 %d
async2sync
equiv_simple -seq 5
equiv_induct -seq 5
tee -o $out/status.txt equiv_status
equiv_status -assert
EOF
fi

say "proving with yosys, time limit $time_limit s"
timeout "$time_limit" yosys -q -l "$out/yosys.log" -s "$out/equiv.ys" > /dev/null 2>&1
status=$?

# Verdict
[ $status -ne 124 ] || give_up "time-out after $time_limit s, so the proof is undecided"
for side in gold gate; do
  [ -s "$out/$side.ports" ] || give_up "no port list for $side, see $out/yosys.log"
done
cmp -s "$out/gold.ports" "$out/gate.ports" || give_up "gold and gate differ in their $points"
say "$(wc -l < "$out/gold.ports") $points, registers clocked by $(sed "s/^$top\///" "$out/gold.clocks" | paste -sd ' ')"
[ "$(wc -l < "$out/gold.clocks")" -eq 1 ] || give_up "the compared logic has more than one clock"
if grep -q "^SAT proof finished - model found: FAIL" "$out/yosys.log"; then
  give_up "outputs or registers differ within $bounded cycles of $start, see $out/yosys.log"
fi
grep -q "^SAT proof finished - no model found: SUCCESS" "$out/yosys.log" ||
  give_up "the first cycles were not proved, see $out/yosys.log"
if [ "$unit" = gci_mbist ]; then
  [ -f "$out/uncompared.txt" ] || give_up "the outputs were not matched, see $out/yosys.log"
  [ ! -s "$out/uncompared.txt" ] || give_up "outputs left out of the proof: $(sed 's/^equiv\///' "$out/uncompared.txt" | paste -sd ' ')"
fi
if [ -s "$out/status.txt" ]; then
  say "$(grep -E "Found [0-9]+ \\\$equiv cells|Of those cells [0-9]+ are proven and [0-9]+ are unproven" "$out/status.txt" | sed 's/^ *//' | paste -sd ' ')"
fi
[ $status -eq 0 ] || give_up "yosys stopped with status $status, so some matched signal was not proved equal"
grep -q "Equivalence successfully proven" "$out/status.txt" || give_up "equiv_status reports unproven cells"
say "EQUIVALENT"
say "PASS"
