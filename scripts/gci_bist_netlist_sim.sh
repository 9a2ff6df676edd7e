#!/usr/bin/env bash
# Memory BIST simulation of the chip
set -uo pipefail
command_line="$0 $*"

usage="usage: scripts/gci_bist_netlist_sim.sh [--break-macro N] [--sdf FILE --corner slow|fast] [--core-period NS]
       [--idcode HEX] [--expect-idcode HEX] [--expect-bypass-delay N] [--tms-reset-cycles N] [--trst-cycles N]
       [--fault-macro N --fault-address A [--fault-bit B] [--expect-address A]] [--rtl [DIR] | netlist]"
netlist=""
rtl_mode=""
rtl_dir=""
break_macro=""
fault_macro=""
fault_address=""
fault_bit=0
expect_address=""
sdf=""
corner=""
bad=()
plusargs=()

while [ $# -gt 0 ]; do
  case "$1" in
    --break-macro)
      break_macro=${2:-}
      shift 2 || { echo "$usage"; exit 2; }
      ;;
    --fault-macro)
      fault_macro=${2:-}
      shift 2 || { echo "$usage"; exit 2; }
      ;;
    --fault-address)
      fault_address=${2:-}
      shift 2 || { echo "$usage"; exit 2; }
      ;;
    --fault-bit)
      fault_bit=${2:-}
      shift 2 || { echo "$usage"; exit 2; }
      ;;
    --expect-address)
      expect_address=${2:-}
      bad+=("$1 ${2:-}")
      shift 2 || { echo "$usage"; exit 2; }
      ;;
    --sdf)
      sdf=$(realpath -m "${2:-}")
      shift 2 || { echo "$usage"; exit 2; }
      ;;
    --corner)
      corner=${2:-}
      shift 2 || { echo "$usage"; exit 2; }
      ;;
    --core-period)
      plusargs+=("+core_period=${2:-}")
      shift 2 || { echo "$usage"; exit 2; }
      ;;
    --idcode)
      plusargs+=("+idcode=${2:-}")
      shift 2 || { echo "$usage"; exit 2; }
      ;;
    --expect-idcode|--expect-bypass-delay|--tms-reset-cycles|--trst-cycles)
      name=${1#--}
      name=${name#expect-}
      plusargs+=("+${name//-/_}=${2:-}")
      bad+=("$1 ${2:-}")
      shift 2 || { echo "$usage"; exit 2; }
      ;;
    --rtl)
      rtl_mode=1
      shift
      if [ $# -gt 0 ] && [ -d "$1" ]; then
        rtl_dir=$(realpath -m "$1")
        shift
      fi
      ;;
    -h|--help)
      echo "$usage"
      exit 0
      ;;
    -*)
      echo "$usage"
      exit 2
      ;;
    *)
      netlist=$(realpath -m "$1")
      shift
      ;;
  esac
done

cd "$(dirname "$0")/.."
build=${GCI_BUILD:-build/gci_chip}
given_netlist=$netlist
netlist=${netlist:-$build/6_final.v}
out=${GCI_BIST_OUT:-build/bist_netlist_sim}
[ -z "$rtl_mode" ] || out=${GCI_BIST_OUT:-build/bist_rtl_sim}
rtl_dir=${rtl_dir:-$PWD/rtl}
time_limit=${GCI_BIST_TIMEOUT:-900}
[ -z "$sdf" ] || time_limit=${GCI_BIST_TIMEOUT:-3600}

mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
started=$(date +%s)

say() {
  echo "bist netlist: $1"
  echo "bist netlist: $1" >> "$summary"
}

give_up() {
  say "$1"
  say "FAIL"
  exit 1
}

# Check the inputs and tools
if [ -n "$break_macro" ] && ! [[ "$break_macro" =~ ^[0-9]$ ]]; then
  echo "$usage"
  give_up "--break-macro takes a macro number from 0 to 9, not '$break_macro'"
fi
if [ -n "$fault_macro" ]; then
  [[ "$fault_macro" =~ ^[0-9]$ ]] || give_up "--fault-macro takes a macro number from 0 to 9, not '$fault_macro'"
  depth=1024
  width=32
  [ "$fault_macro" -lt 8 ] || { depth=512; width=64; }
  [[ "$fault_address" =~ ^[0-9]+$ ]] && [ "$fault_address" -lt $depth ] ||
    give_up "--fault-address must be an address of macro $fault_macro, 0 to $((depth - 1)), not '$fault_address'"
  [[ "$fault_bit" =~ ^[0-9]+$ ]] && [ "$fault_bit" -lt $width ] ||
    give_up "--fault-bit must be a bit of macro $fault_macro, 0 to $((width - 1)), not '$fault_bit'"
  expect_address=${expect_address:-$fault_address}
  [[ "$expect_address" =~ ^[0-9]+$ ]] || give_up "--expect-address takes an address, not '$expect_address'"
  [ -z "$break_macro" ] || give_up "--fault-macro and --break-macro cannot be combined"
  # The fault is switched at the macro pins on the macro's own clock edge, which is only safe without clock delays
  [ -z "$sdf" ] || give_up "--fault-macro runs without SDF"
elif [ -n "$fault_address$expect_address" ] || [ "$fault_bit" != 0 ]; then
  give_up "--fault-address, --fault-bit and --expect-address need --fault-macro"
fi
if [ -n "$rtl_mode" ]; then
  [ -z "$sdf" ] || give_up "--rtl runs without SDF"
  [ -z "$given_netlist" ] || give_up "--rtl takes no netlist"
else
  [ -f "$netlist" ] || give_up "no netlist at $netlist"
fi
if [ -n "$sdf" ]; then
  [ -f "$sdf" ] || give_up "no SDF at $sdf"
  case "$corner" in
    slow) delay_choice=max ;;
    fast) delay_choice=min ;;
    *) give_up "--sdf needs --corner slow or fast" ;;
  esac
fi
for tool in iverilog vvp timeout stdbuf python3; do
  command -v $tool > /dev/null || give_up "$tool is not on PATH"
done
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || give_up "kit model $model is missing"
done
say "command $command_line"
if [ -n "$rtl_mode" ]; then
  # Copy the RTL and write its whole-array assignments element by element, since Icarus Verilog 13 reads neither
  # '{default: ...} nor a copy of one unpacked array to another. No other line is changed.
  copy=$out/rtl_copy
  [ "$(realpath -m "$copy")" != "$rtl_dir" ] || give_up "the RTL folder $rtl_dir is where its copy would be written"
  echo "bist netlist: preparing the RTL copy in $copy"
  rm -rf "$copy"
  mkdir -p "$copy"
  design=$(python3 - "$rtl_dir" "$copy" <<'PYTHON'
import json, os, re, sys
rtl_dir, copy_dir = sys.argv[1], sys.argv[2]
declared = re.compile(r"^\s*logic\b[^;=]*?\b(\w+)\s*\[\d+\]\s*;", re.M)
rewritten = 0
for name in json.load(open("design.json"))["files"]:
    source = os.path.join(rtl_dir, name[4:]) if name.startswith("rtl/") else name
    if not os.path.isfile(source):
        sys.exit(f"no RTL file {source}")
    text = open(source).read()
    arrays = set(declared.findall(text))
    def element_wise(match):
        global rewritten
        indent, target, value = match.groups()
        if target not in arrays or not (value == "'{default: '0}" or value in arrays):
            return match.group(0)
        rewritten += 1
        item = "'0" if value.startswith("'") else f"{value}[element]"
        return f"{indent}foreach ({target}[element]) {target}[element] <= {item};"
    text = re.sub(r"^(\s*)(\w+) <= ('\{default: '0\}|\w+);", element_wise, text, flags=re.M)
    target = os.path.join(copy_dir, os.path.basename(source))
    open(target, "w").write(text)
    print(target)
print(f"rewritten {rewritten}")
PYTHON
  ) || give_up "the RTL copy could not be written: $design"
  rewritten=$(sed -n 's/^rewritten //p' <<< "$design")
  sources=($(grep -v '^rewritten ' <<< "$design"))
  say "RTL $rtl_dir (${#sources[@]} files, sha256 $(cat "${sources[@]}" | sha256sum | cut -c1-16) of the copy), $rewritten array assignments written element by element"
  say "simulator $(iverilog -V 2>&1 | head -1)"
  compile_options=(-DFUNCTIONAL -DGCI_BIST_RTL)
  annotate=()
  rtl_notes=': sorry: constant selects in always_\* processes are not fully supported |: warning: System task \(\$error\) cannot be synthesized in an always_ff process\.$'
else
  say "netlist $netlist ($(wc -c < "$netlist") bytes, sha256 $(sha256sum "$netlist" | cut -c1-16))"
  say "simulator $(iverilog -V 2>&1 | head -1)"

  # Check the vector ports and the instances the bench reaches into
  grep -q "^module gci_chip" "$netlist" || give_up "the netlist has no module gci_chip"
  ports=('input [7:0] link_data' 'output [7:0] out_data' 'input [3:0] scan_in' 'output [3:0] scan_out')
  for port in "${ports[@]}"; do
    pattern=$(sed 's/[][]/\\&/g; s/ /\\s+/g' <<< "$port")
    grep -qE "^\s*$pattern\s*;" "$netlist" || give_up "the netlist declares no port $port"
  done
  macros=(
    'u_core.u_sample_buffer.g_bank[0].u_bank_ram.u_sram'
    'u_core.u_sample_buffer.g_bank[1].u_bank_ram.u_sram'
    'u_core.u_sample_buffer.g_bank[2].u_bank_ram.u_sram'
    'u_core.u_sample_buffer.g_bank[3].u_bank_ram.u_sram'
    'u_core.u_sample_buffer.g_bank[4].u_bank_ram.u_sram'
    'u_core.u_sample_buffer.g_bank[5].u_bank_ram.u_sram'
    'u_core.u_sample_buffer.g_bank[6].u_bank_ram.u_sram'
    'u_core.u_sample_buffer.g_bank[7].u_bank_ram.u_sram'
    'u_core.u_result_buffer.g_result[0].u_result_ram.u_sram'
    'u_core.u_result_buffer.g_result[1].u_result_ram.u_sram'
  )
  for macro in "${macros[@]}"; do
    grep -qF " \\$macro " "$netlist" || give_up "no macro instance $macro in the netlist"
  done

  # Rename every storage cell to its delayed-output wrapper, or annotate the SDF instead
  annotate=()
  if [ -z "$sdf" ]; then
    echo "bist netlist: preparing the netlist copy in $out"
    sed -E 's/^(\s*)sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfrbpq|sdfbbp|dlhq|dlhr|dlhrq|dllr|dllrq)_([12]) /\1gci_bist_\2_\3 /' \
      "$netlist" > "$out/netlist.v"
    wrapped=$(grep -cE '^\s*gci_bist_' "$out/netlist.v")
    left=$(grep -cE '^\s*sg13g2_(s?df|dl[hl])' "$out/netlist.v")
    [ "$left" -eq 0 ] || give_up "$left storage cells of an unknown type are left without a delayed output"
    [ "$wrapped" -gt 0 ] || give_up "no storage cells found in the netlist"
    say "$wrapped storage cells given a 100 ps output delay"
    compile_options=(-DFUNCTIONAL)
  else
    say "SDF $sdf ($(wc -c < "$sdf") bytes), $corner corner, Icarus delay selection $delay_choice"
    python3 tests/bist/gci_sdf_names.py "$netlist" "$sdf" "$out/netlist.v" "$out/sdf" --scope gci_bist_tb.dut \
      --keep-cell RM_IHPSG13_1P_1024x32_c2_bm_bist --keep-cell RM_IHPSG13_1P_512x64_c2_bm_bist \
      | tee -a "$summary" || give_up "the SDF copy could not be written"
    compile_options=(-DFUNCTIONAL -gspecify "-T$delay_choice" -s gci_sdf_annotate "$out/sdf/gci_sdf_annotate.v")
    annotate=(-sdf-warn)
  fi

  sources=(tests/bist/gci_bist_cells.v "$out/netlist.v")
fi

# Compile
echo "bist netlist: compiling with Icarus Verilog"
iverilog -g2012 "${compile_options[@]}" -s gci_bist_tb -o "$out/bench.vvp" \
  tests/bist/gci_bist_tb.sv tests/bist/gci_bist_monitor.sv "${sources[@]}" "${models[@]}" > "$out/compile.log" 2>&1
compiled=$?
# Keep the notes Icarus Verilog 13 gives on every run of the kit models out of the way. Version 12 says instead that
# the delayed timing-check signals are left undriven, which leaves every register unknown, so that note must stop the run.
grep -v -E ": sorry: ifnone with an edge-sensitive path is not supported\.$|: warning: Timing checks are not supported\.( Delayed reference and data signals become copies of the original reference and data signals\.)?$" \
  "$out/compile.log" > "$out/compile_notes.log"
# The RTL draws two more notes, on the sensitivity of always_comb to a whole vector and on $error in always_ff. Neither
# changes what is simulated.
if [ -n "$rtl_mode" ]; then
  grep -v -E "$rtl_notes" "$out/compile_notes.log" > "$out/compile_notes_rtl.log"
  mv "$out/compile_notes_rtl.log" "$out/compile_notes.log"
fi
if [ $compiled -ne 0 ]; then
  head -20 "$out/compile_notes.log"
  give_up "compile failed, see $out/compile.log"
fi
if [ -s "$out/compile_notes.log" ]; then
  head -20 "$out/compile_notes.log"
  give_up "compile gave $(wc -l < "$out/compile_notes.log") unexpected messages, see $out/compile.log"
fi

# Run the March C- through the TAP
for option in "${bad[@]}"; do
  say "negative run: $option"
done
if [ -n "$break_macro" ]; then
  plusargs+=("+break_macro=$break_macro")
  say "negative run: A_DOUT[0] of macro $break_macro stuck at 0"
fi
if [ -n "$fault_macro" ]; then
  plusargs+=("+fault_macro=$fault_macro" "+fault_address=$fault_address" "+fault_bit=$fault_bit"
             "+expect_address=$expect_address")
  say "fault run: A_DOUT[$fault_bit] of macro $fault_macro reads the wrong level at BIST address $fault_address"
fi
echo "bist netlist: simulating, time limit $time_limit s"
run_started=$(date +%s)
# The annotator's messages go to vvp.log alone. vvp ignores SIGTERM while it annotates, so the time limit kills it.
timeout -s KILL "$time_limit" stdbuf -oL vvp -n "$out/bench.vvp" "${annotate[@]}" "${plusargs[@]}" 2>&1 \
  | tee "$out/vvp.log" | grep --line-buffered -v "^SDF " | tee "$out/run.log"
ran=${PIPESTATUS[0]}
run_seconds=$(( $(date +%s) - run_started ))

# Verdict
grep "^bist netlist:" "$out/run.log" >> "$summary"
say "simulation took $run_seconds s of wall time, $(( $(date +%s) - started )) s in all"
[ $ran -ne 137 ] || give_up "time-out after $time_limit s"
if [ -n "$sdf" ]; then
  # Count the annotator's messages by kind, with the cell type of each instance named
  sdf_messages=$(grep -a "^SDF " "$out/vvp.log" | sed -E 's/^(SDF [A-Z]+): [^ ]+: (loaded from [^ ]+: )?/\1: /' \
    | sed -E 's/ in gci_bist_tb\.dut\.([^ ]+)$/ \1/' \
    | awk 'NR == FNR { if ($1 ~ /^(sg13g2|RM)_/) type[$2] = $1; next }
           { name = $NF; $NF = ""; sub(/ $/, ""); count[$0 " (" (name in type ? type[name] : name) ")"]++ }
           END { for (kind in count) printf "%6d  %s\n", count[kind], kind }' "$out/netlist.v" - | sort -rn)
  say "SDF annotator messages by kind:"
  if [ -n "$sdf_messages" ]; then
    while read -r line; do say "  $line"; done <<< "$sdf_messages"
  else
    say "  none"
  fi
  unexpected=$(grep -a "^SDF " "$out/vvp.log" | grep -vc "Unable to match ModPath")
  [ "$unexpected" -eq 0 ] || give_up "$unexpected SDF messages other than unmatched paths, see $out/vvp.log"
fi
[ $ran -eq 0 ] || give_up "the simulator exited with status $ran"
grep -q "^BENCH \(PASS\|FAIL\)" "$out/run.log" || give_up "the bench gave no verdict"
passed=$(grep -c "^bist netlist: macro .*: pass$" "$out/run.log")
errors=$(grep -c "ERROR" "$out/run.log")
flags=$(sed -n 's/^bist netlist: BIST_STATUS .* fail flags \([0-9a-fx]*\),.*/\1/p' "$out/run.log")
if [ -n "$break_macro" ]; then
  if grep -q "^bist netlist: macro $break_macro .*: flagged as forced$" "$out/run.log"; then
    say "macro $break_macro flagged by the chip as forced, fail flags $flags"
  else
    say "macro $break_macro was not flagged as forced, fail flags ${flags:-unknown}"
  fi
fi

# A fault run passes when the flagged macro and the address found through the TAP are the planted ones
if [ -n "$fault_macro" ]; then
  found=$(sed -n 's/^bist netlist: result: \(macro [0-9]*, address [0-9]*\),.*/\1/p' "$out/run.log")
  say "planted macro $fault_macro, address $fault_address, expected address $expect_address, found ${found:-nothing}"
  if grep -q "^BENCH PASS" "$out/run.log" && [ "$errors" -eq 0 ] && [ "$passed" -eq 9 ] &&
     grep -q "^bist netlist: macro $fault_macro .*: flagged as forced$" "$out/run.log" &&
     [ "$found" = "macro $fault_macro, address $expect_address" ]; then
    say "PASS"
    exit 0
  fi
  say "$passed of 9 fault-free macros pass, $errors errors, fail flags ${flags:-unknown}"
  say "FAIL"
  exit 1
fi
if grep -q "^BENCH PASS" "$out/run.log" && [ "$errors" -eq 0 ] && [ "$passed" -eq 10 ] && [ -z "$break_macro" ]; then
  say "$passed of 10 macros pass, fail flags $flags"
  say "PASS"
  exit 0
fi
say "$passed of 10 macros pass, $errors errors, fail flags ${flags:-unknown}"
say "FAIL"
exit 1
