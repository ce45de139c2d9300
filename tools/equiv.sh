#!/bin/sh
# Equivalence of a netlist with its RTL

set -eu
level=$1
netlist=$2
work=$3
stages=$4
scan=${5:-}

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
rtl="rtl/cst_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/cst_pkg.sv$')"

# Write the reference from the RTL; scan outputs are not compared
echo "equiv: reference of $level"
lib_words=$(for lib in $libs; do printf ' --lib %s' "$lib"; done)
remove=""
if [ -n "$scan" ]; then
  remove="--remove-port scan_out"
fi
gatesyn ref --top "$level" $lib_words $remove --threads 4 \
  -o "$work/in/ref.v" --findings "$work/in/ref.found" $rtl

# Copy the netlist, without its scan outputs after scan insertion
if [ -n "$scan" ]; then
  python3 - "$netlist" "$work/in/net.v" <<'END'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
start = head.index("(") + 1
names = [name.strip() for name in head[start:].split(",")]
head = head[:start] + ",\n    ".join(name for name in names if name != "scan_out")
rest = re.sub(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ");" + rest)
END
else
  cp "$netlist" "$work/in/net.v"
fi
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

# Write the job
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
  echo "clock: ['core_clk']"
  if [ -d "$work/in/stages" ]; then
    echo "hints: ['in/stages']"
  fi
  if [ -n "$scan" ]; then
    echo "constants: {scan_en: 0}"
  fi
  echo "threads: 4"
  echo "budget_wall_s: ${EQUIV_BUDGET_S:-3600}"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

# Prove; only exit 0 is a pass
echo "equiv: proving $netlist against the RTL in $work"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -eq 0 ]; then
  echo "equiv: $level EQUIVALENT"
else
  echo "equiv: $level FAILED (exit $status, see $work/equiv.log)"
fi
exit "$status"
