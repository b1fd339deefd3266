#!/bin/bash
# Equivalence of one level's netlist with its RTL, scan held off: tools/equiv.sh LEVEL NETLIST STAGES FOLDER THREADS
set -euo pipefail
level=$1
netlist=$2
stages=$3
folder=$(realpath -m "$4")
threads=$5
kit=$FLOW_HOME/platforms/asap7/lib/NLDM

# The checker refuses inputs in its working folder, so they go one folder below
rm -rf "$folder"
mkdir -p "$folder/in"

# Reference from the RTL, with the macros and clock gates as library cells and the hardened bank as a box
files=(rtl/kvf_pkg.sv rtl/lib/*.sv rtl/bank/*.sv)
boxes=()
clocks="'core_clk'"
if [ "$level" = kvf_top ]; then
    files+=(rtl/top/*.sv rtl/kvf_top.sv)
    boxes=(--blackbox kvf_bank)
    clocks="'core_clk', 'fabric_clk'"
fi
macros=("$kit/fakeram_256x128.lib" "$kit/fakeram_256x64.lib" "$kit/fakeregfile_128x64.lib")
gatesyn ref --top "$level" --lib "$kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
    --lib "${macros[0]}" --lib "${macros[1]}" --lib "${macros[2]}" "${boxes[@]}" \
    --remove-port scan_out --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" "${files[@]}"

# The layout stitches scan_out, which the RTL ties low, so the netlist's copy keeps it as a wire
python3 - "$netlist" "$folder/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,\s*", "", head, count=1)
body = re.sub(r"^(\s*)output(\s+\[\d+:0\]\s+scan_out;)", r"\1wire\2", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + body)
PYTHON
cp -r "$stages" "$folder/in/stages"

libraries=$(for flavour in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        printf "'%s', " "$kit"/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*
    done
done)
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${libraries}'${macros[0]}', '${macros[1]}', '${macros[2]}']
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equiv.log'
JOB
if [ "$level" = kvf_top ]; then
    echo "control_rule: off" >> "$folder/job.yaml"
fi

cd "$folder"
eqcheck --config job.yaml
