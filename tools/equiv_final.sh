#!/bin/sh
# Equivalence of a final netlist with its RTL

set -eu
level=$1
netlist=$2
work=$3
stages=$4
threads=${5:-2}

# Work in the real folder, with the inputs one folder below
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for flavour in LVT RVT SLVT; do
  libs="$libs $nldm/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz"
  libs="$libs $nldm/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz"
  libs="$libs $nldm/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz"
  libs="$libs $nldm/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib"
  libs="$libs $nldm/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz"
done
libs="$libs $nldm/fakeram_256x64.lib $nldm/fakeregfile_32x46.lib $nldm/fakeregfile_64x64.lib"
rtl_dir=${EQUIV_RTL_DIR:-rtl}
rtl="$rtl_dir/cst_pkg.sv $(ls "$rtl_dir"/*.sv | grep -v "^$rtl_dir/cst_pkg.sv\$")"

# The top holds the partition as a black box in both designs, compared at
# its pins, and runs on two clocks
boxes=""
clocks="['core_clk']"
if [ "$level" = cst_top ]; then
  boxes="--blackbox cst_bank_group"
  clocks="['core_clk', 'hclk']"
fi

# Write the reference from the RTL without the scan outputs, which the
# layout stitches
echo "equiv: reference of $level"
lib_words=$(for lib in $libs; do printf ' --lib %s' "$lib"; done)
gatesyn ref --top "$level" $lib_words $boxes --remove-port scan_out --threads "$threads" \
  -o "$work/in/ref.v" --findings "$work/in/ref.found" $rtl

# Copy the netlist with its scan outputs turned into wires
python3 - "$netlist" "$work/in/net.v" "$level" <<'END'
import re, sys
text = open(sys.argv[1]).read()
start = re.search(r"\bmodule\s+%s\s*\(" % re.escape(sys.argv[3]), text)
if start is None:
    sys.exit(f"equiv: no module {sys.argv[3]} in {sys.argv[1]}")
close = text.index(");", start.end())
names = [name.strip() for name in text[start.end():close].split(",")]
if "scan_out" not in names:
    sys.exit(f"equiv: {sys.argv[1]} has no scan_out port")
ports = ",\n    ".join(name for name in names if name != "scan_out")
body, count = re.subn(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text[close:], count=1)
if count != 1:
    sys.exit(f"equiv: no scan_out declaration in {sys.argv[1]}")
open(sys.argv[2], "w").write(text[:start.end()] + ports + body)
END
if [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
fi

# Let an unknown of the RTL match any value where the reference holds one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"; then
  golden_x=dont_care
  echo "equiv: the reference holds unknowns, so they may take any value:"
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found" | head -20
fi

# Write the job: functional mode with scan_en held at 0; with two clocks
# the control rule is off, so glitches and crossings stay unchecked here
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  printf "liberty_files: ["
  printf "'%s', " $libs | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $clocks"
  if [ "$level" = cst_top ]; then
    echo "control_rule: off"
  fi
  if [ -d "$work/in/stages" ]; then
    echo "hints: ['in/stages']"
  fi
  echo "constants: {scan_en: 0}"
  echo "threads: $threads"
  echo "budget_wall_s: ${EQUIV_BUDGET_S:-3600}"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

# Prove; only exit 0 is a pass
echo "equiv: proving $netlist against the RTL in $work"
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict' equiv.log eqcheck.out 2>/dev/null | tail -1 || true
if [ "$status" -eq 0 ]; then
  echo "PASS netlist $level: EQUIVALENT to the RTL"
else
  echo "FAIL netlist $level: exit $status of the equivalence check, see $work/equiv.log"
fi
exit "$status"
