#!/bin/bash
# Only exit 0 is a proof. The scan outputs are taken off both designs and scan_en is held at 0.
set -euo pipefail
for word in "$@"; do
    declare "option_${word%%=*}=${word#*=}"
done
top=$option_top
work=$option_work
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

# reference from the RTL
parameters=()
for assignment in $option_parameters; do
    parameters+=(-G "$assignment")
done
libs=()
for lib in $option_libs; do
    libs+=(--lib "$lib")
done
mapfile -t sources < <(grep -v '^\s*$' "$option_files")
gatesyn ref --top "$top" "${libs[@]}" "${parameters[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"

# netlist without its scan outputs, with each register named in registers= given its RTL name
# A spare flop that a metal change takes keeps its cell name, which the checker can't pair with the register of
# the RTL that it holds, so the pair is named here. The rest of the proof is unchanged.
python3 - "$option_netlist" "$work/in/net.v" "$top" "${option_registers:-}" <<'PYTHON'
import re, sys
source, target, top, registers = sys.argv[1:]
text = open(source).read()
for pair in registers.split():
    cell, name = pair.split('=')
    text, count = re.subn(r'(\n\s*\w+\s+)' + re.escape(cell) + r'(\s+\()', lambda m: m.group(1) + '\\' + name + ' ' + m.group(2), text)
    if count != 1:
        sys.exit('equiv.sh: %d cells named %s in %s' % (count, cell, source))
header = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
ports = [port.strip() for port in header.group(1).split(',')]
kept = ', '.join(port for port in ports if port != 'scan_out')
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r'^(\s*)output(\s+\[\d+:0\]\s+scan_out;)', r'\1wire\2', text, flags=re.M)
if count != 1:
    sys.exit('equiv.sh: no scan_out declaration in ' + source)
open(target, 'w').write(text)
PYTHON

cp -r "$option_stages" "$work/in/stages"
# The tool runs in the work folder, so the libraries go by their real paths.
lib_list=$(for lib in $option_libs; do printf "'%s', " "$(realpath "$lib")"; done)
clock_list=$(printf "'%s', " ${option_clocks:-clk})
# With several clocks the proof leaves out the control rule, so glitches and crossings are not judged here.
control_rule=""
if [ $(wc -w <<<"${option_clocks:-clk}") -gt 1 ]; then
    control_rule="control_rule: off"
fi
cat >"$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
${control_rule}
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${option_threads}
budget_wall_s: 1800
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
