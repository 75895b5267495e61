#!/bin/sh
# =============================================================================
# equivalence.sh : eqcheck of one level's netlist against its RTL
# =============================================================================
# Run from the repository root:
#   tools/equivalence.sh LEVEL NETLIST STAGES WORK THREADS "CLOCKS" "SCAN_OUTPUTS" [BLACK_BOX ..]
# Exits with eqcheck's status; only 0 is a proof.

set -eu

level=$1
netlist=$2
stages=$3
work=$4
threads=$5
clocks=$6
scan_outputs=$7
shift 7
black_boxes="$*"

lib_dir=$(cd "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM" && pwd -P)

for input in "$netlist" "$stages/hints.lec"; do
    if [ ! -f "$input" ]; then
        echo "equivalence: $input is missing" >&2
        exit 5
    fi
done

# -----------------------------------------------------------------------------
# Working folder
# -----------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link, and build/ is one, so the
# job runs in the folder that the link resolves to. It also refuses inputs in
# its working folder, so they sit one folder below.
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
inputs=$work/inputs
rm -rf "$inputs"
mkdir -p "$inputs"
rm -f "$work/report.json" "$work/eqcheck.log"

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Slow corner of the three thresholds, as in synthesis, and the macros
libraries=""
for vt in R L SL; do
    for group in AO_${vt}VT_SS_nldm_211120.lib.gz \
                 INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                 OA_${vt}VT_SS_nldm_211120.lib.gz \
                 SEQ_${vt}VT_SS_nldm_220123.lib \
                 SIMPLE_${vt}VT_SS_nldm_211120.lib.gz; do
        libraries="$libraries $lib_dir/asap7sc7p5t_$group"
    done
done
for macro in fakeram7_64x28 fakeram_256x128 fakeregfile_64x64; do
    libraries="$libraries $lib_dir/$macro.lib"
done

# -----------------------------------------------------------------------------
# Reference
# -----------------------------------------------------------------------------

# The same sources as synthesis
sources="$(ls rtl/lib/*.v rtl/mem/*.v rtl/slice/*.v rtl/top/*.v)"
if [ -f "rtl/$level.v" ]; then
    sources="$sources rtl/$level.v"
fi

library_options=""
for library in $libraries; do
    library_options="$library_options --lib $library"
done

box_options=""
for box in $black_boxes; do
    box_options="$box_options --blackbox $box"
done

# Scan outputs are tied off in the RTL and carry the stitched chains in the
# layout, so they are compared in neither.
remove_options=""
for port in $scan_outputs; do
    remove_options="$remove_options --remove-port $port"
done

gatesyn ref --top "$level" $library_options $box_options $remove_options \
    --threads "$threads" --findings "$inputs/findings.txt" \
    -o "$inputs/reference.v" +incdir+rtl $sources > "$work/reference.log" 2>&1 || {
    tail -20 "$work/reference.log"
    exit 4
}

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# Copy with the scan outputs turned into wires
awk -v ports="$scan_outputs" '
    BEGIN {
        count = split(ports, list, " ")
        for (i = 1; i <= count; i++) {
            drop[list[i]] = 1
        }
    }
    header == 0 && /^module / {
        header = 1
        text = ""
    }
    header == 1 {
        text = text $0 "\n"
        if ($0 ~ /;/) {
            header = 2
            open_at = index(text, "(")
            close_at = index(text, ");")
            kept = ""
            count = split(substr(text, open_at + 1, close_at - open_at - 1), names, ",")
            for (i = 1; i <= count; i++) {
                name = names[i]
                gsub(/[ \t\n]/, "", name)
                if (!(name in drop)) {
                    kept = kept (kept == "" ? "" : ",\n    ") name
                }
            }
            printf "%s%s%s", substr(text, 1, open_at), kept, substr(text, close_at)
        }
        next
    }
    header == 2 && $1 == "output" {
        name = $NF
        sub(/;$/, "", name)
        if (name in drop) {
            sub(/output/, "wire")
        }
    }
    { print }
' "$netlist" > "$inputs/netlist.v"

for port in $scan_outputs; do
    if ! grep -Eq "^ *wire .*\\b$port;" "$inputs/netlist.v"; then
        echo "equivalence: scan output $port not found in $netlist" >&2
        exit 3
    fi
done

# Synthesis stages as hints
# The top's stages instantiate the slice without defining it, and eqcheck
# leaves out a stage that it cannot read. Without them its search pairs no
# registers of the routed top within the budget, so every stage gets the
# black boxes of the reference appended.
cp -r "$stages" "$inputs/stages"
if [ -n "$black_boxes" ]; then
    for stage in "$inputs"/stages/*.v; do
        cat "$inputs/reference.v.boxes" >> "$stage"
    done
fi

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------

quoted() {
    printf "'%s', " "$@" | sed 's/, $//'
}

# Several clocks leave the control rule off, so glitches and crossings are
# not judged. scan_en holds the swapped scan flops in their function.
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    control_rule=off
else
    control_rule=on
fi

# A passing level takes under a minute at four threads. A faulty netlist can
# search until the budget runs out, which also ends as a failure (exit 2).
cat > "$work/job.yaml" << EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$(quoted $libraries)]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(quoted $clocks)]
control_rule: $control_rule
constants: {scan_en: 0}
hints: ['inputs/stages']
threads: $threads
budget_wall_s: 600
report_json: report.json
log_file: eqcheck.log
EOF

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict|differ|ladder left out|\[(error|warning)\]" run.log | tail -20
echo "equivalence: $level $(basename "$netlist") exit $status"
exit $status
