#!/usr/bin/env bash
# Four-state reset simulation of tresco_hdm in Icarus: every control output must be 0 or 1 after reset
set -uo pipefail

root=${ROOT:-$(cd "$(dirname "$0")/.." && pwd)}
design_root=${RESET_SIM_DESIGN:-$root}
work=${RESET_SIM_WORK:-${CHECKS_DIR:-$root/${BUILD:-build}/checks}/reset_sim}
cell_models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
icg_model=$cell_models/asap7sc7p5t_SEQ_RVT_TT_220101.v
testbench=$root/tests/cases/reset_xcheck_tb.sv
top_source=$design_root/rtl/top/tresco_hdm.sv

fail() {
  echo "FAIL reset_sim: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$design_root/designs/tresco_hdm.json" "$testbench" "$top_source" "$icg_model"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work"
rm -f "$work/reset_xcheck.vvp" "$work/compile.log" "$work/run.log" "$work/reset_xcheck_outputs.svh" "$work/outputs.txt"

# Sources in the order of the design description, then the SRAM models and the clock gate cell
sources=$(python3 - "$design_root" <<'PYTHON'
import glob, json, os, sys
root = sys.argv[1]
design = json.load(open(os.path.join(root, "designs/tresco_hdm.json")))
seen = []
for pattern in design["files"]:
    matches = sorted(glob.glob(os.path.join(root, pattern)))
    if not matches:
        sys.exit("no file matches " + pattern)
    seen += [path for path in matches if path not in seen]
print("\n".join(seen))
PYTHON
) || fail "cannot read the file list of designs/tresco_hdm.json"
models=$(ls "$design_root"/models/*.v 2>/dev/null) || fail "no SRAM models in $design_root/models"

# Outputs of the top
# One-bit outputs and scan_out are judged. The data buses carry no reset, so their unknown bits are only counted.
python3 - "$top_source" "$work/reset_xcheck_outputs.svh" "$work/outputs.txt" <<'PYTHON' || fail "cannot read the outputs of $top_source"
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+tresco_hdm\b.*?\((.*?)\);", text, re.S)
if not header:
    sys.exit("no module header")
ports = re.findall(r"^\s*output\s+(?:logic|wire|reg)?\s*(\[[^\]]*\])?\s*(\w+)\s*,?\s*$",
                   re.sub(r"//.*", "", header.group(1)), re.M)
declared = len(re.findall(r"\boutput\b", re.sub(r"//.*", "", header.group(1))))
if not ports or len(ports) != declared:
    sys.exit(f"{declared} outputs declared, {len(ports)} understood")
lines = []
listing = []
for width, name in ports:
    kind = "control" if not width or name == "scan_out" else "data"
    listing.append(f"{name} {kind}")
    lines.append(f"  int unknown_{name} = 0;")
lines.append("")
lines.append("  task automatic sample_outputs();")
for width, name in ports:
    lines.append(f"    if ($isunknown(dut.{name})) unknown_{name}++;")
lines.append("  endtask")
lines.append("")
lines.append("  task automatic report_outputs();")
for width, name in ports:
    lines.append(f'    $display("OUTPUT {name} %b %0d", dut.{name}, unknown_{name});')
lines.append("  endtask")
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
open(sys.argv[3], "w").write("\n".join(listing) + "\n")
PYTHON

# Compile and run
# Icarus prints "sorry" for constant selects in always_comb (it widens the sensitivity) and for the cell models'
# ifnone specify paths, which it ignores. Neither changes the simulated values, so only errors stop the run.
# shellcheck disable=SC2086
iverilog -g2012 -o "$work/reset_xcheck.vvp" -I "$work" -s reset_xcheck_tb \
  $sources $models "$icg_model" "$testbench" > "$work/compile.log" 2>&1 \
  || { grep -v "sorry:" "$work/compile.log" | tail -20; fail "iverilog stopped"; }
timeout 600 vvp -n "$work/reset_xcheck.vvp" > "$work/run.log" 2>&1
status=$?
[ $status -eq 0 ] || { tail -20 "$work/run.log"; fail "vvp ended with status $status"; }
grep -q '\$finish called' "$work/run.log" || fail "simulation did not reach the end"

# Verdict
grep "^RESET" "$work/run.log"
grep "^WATCH" "$work/run.log" || fail "no WATCH line in $work/run.log"
failures=0
while read -r name kind; do
  line=$(grep "^OUTPUT $name " "$work/run.log")
  [ -n "$line" ] || fail "no value reported for $name"
  read -r _ _ value unknown <<< "$line"
  [[ $value =~ ^[01xzXZ]+$ && $unknown =~ ^[0-9]+$ ]] || fail "cannot parse '$line'"
  if [ "$kind" = data ]; then
    printf "INFO %-18s %d unknown bits at the end (data, not judged)\n" "$name" "$(tr -cd 'xXzZ' <<< "$value" | wc -c)"
  elif [[ $value =~ ^[01]+$ && $unknown -eq 0 ]]; then
    printf "PASS %-18s %s, known in every sample\n" "$name" "$value"
  else
    printf "FAIL %-18s %s, unknown in %d samples\n" "$name" "$value" "$unknown"
    failures=$((failures + 1))
  fi
done < "$work/outputs.txt"

controls=$(grep -c " control$" "$work/outputs.txt")
echo "FIGURE reset_unknown_outputs $failures (limit 0, of $controls control outputs)"
[ "$failures" -eq 0 ]
