#!/bin/sh
set -eu

top=$1
netlist=$2
stages=$3
out=$4
clocks=$5
shift 5

scan=0
boxes=""
resets=""
while [ $# -gt 0 ]; do
    case $1 in
    -scan) scan=1; shift ;;
    -reset) resets="$resets${resets:+, }$2: 0"; shift 2 ;;
    -blackbox) boxes="$boxes --blackbox $2"; shift 2 ;;
    *) break ;;
    esac
done

root=$(pwd)
mkdir -p "$out"
real=$(readlink -f "$out")
rm -rf "$real/in"
mkdir -p "$real/in"

# reference
# scan outputs are rewired by stitching, so they leave both designs
remove=""
if [ $scan -eq 1 ]; then
    remove="--remove-port scan_out"
fi
$SYNTH ref --top "$top" --lib "$CELL_LIB_SLOW" --lib "$SRAM_LIB_SLOW" $boxes $remove \
    -o "$real/in/ref.v" --findings "$real/findings.txt" "$@"

# candidate
if [ $scan -eq 1 ]; then
    python3 - "$netlist" "$real/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port for port in re.split(r"\s*,\s*", head.group(1).strip()) if port != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text = re.sub(r"\boutput(\s+\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
open(sys.argv[2], "w").write(text)
EOF
else
    cp "$netlist" "$real/in/net.v"
fi
if [ -d "$stages" ]; then
    cp -r "$stages" "$real/in/stages"
fi

# job
# unknowns of the rtl (reads past an end, x constants) may take any value
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$real/findings.txt"; then
    golden_x=dont_care
fi
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: ['$CELL_LIB_SLOW', '$SRAM_LIB_SLOW']"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [$(echo "$clocks" | sed "s/[^ ][^ ]*/'&'/g; s/ /, /g")]"
    case $clocks in
    *" "*) echo "control_rule: off" ;;
    esac
    if [ -n "$resets" ]; then
        echo "reset: {$resets}"
        echo "reset_cycles: 4"
    fi
    if [ $scan -eq 1 ]; then
        echo "constants: {scan_en: 0}"
    fi
    if [ -d "$stages" ]; then
        echo "hints: ['in/stages']"
    fi
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
    echo "budget_wall_s: ${EQUIV_SECONDS:-3600}"
    echo "threads: ${EQUIV_THREADS:-4}"
} >"$real/job.yaml"

cd "$real"
$EQUIV --config job.yaml
cd "$root"
