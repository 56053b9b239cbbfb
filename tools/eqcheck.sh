#!/bin/bash
# Caph-FXS equivalence check

set -euo pipefail

if [ $# -lt 6 ]; then
    echo "usage: $0 NETLIST STAGES WORK ACC_DEPTH THREADS RTL..." >&2
    exit 2
fi

netlist=$1
stages=$2
work=$3
acc_depth=$4
threads=$5
shift 5

# Collect the slow libraries
tools=$(cd "$(dirname "$0")" && pwd)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in RVT LVT SLVT; do
    libraries+=($(ls $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_${vt}_SS_nldm_*.lib* | sort))
done
# A derivative names its own macros in EQCHECK_MACROS
for macro in ${EQCHECK_MACROS:-fakeregfile_128x64 fakeram7_64x28}; do
    libraries+=($lib_dir/$macro.lib)
done

# Work in the real folder, with every input one folder below
# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
echo "eqcheck: $netlist against the RTL at ACC_DEPTH $acc_depth in $work"

# Write the reference without scan_out
# scan_out is tied low in the RTL and carries the chains in layout, so it is
# taken off both sides and the chains are held in functional mode.
lib_words=()
for library in "${libraries[@]}"; do
    lib_words+=(--lib "$library")
done
gatesyn ref --top caph_fxs -G ACC_DEPTH="$acc_depth" "${lib_words[@]}" --ignore-assertions \
    --remove-port scan_out --findings "$work/in/reference.findings" --threads "$threads" \
    -o "$work/in/reference.v" "$@"
echo "eqcheck: reference written; findings other than names:"
grep -v -E '^(wire|module|file|box|memory) ' "$work/in/reference.findings" || echo "  none"

# Copy the netlist without scan_out
python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head_end = text.index(");") + 2
head = re.sub(r",\s*scan_out\b", "", text[:head_end])
body = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text[head_end:], count=1, flags=re.M)
if head == text[:head_end] or body == text[head_end:]:
    sys.exit("eqcheck: no scan_out port found in " + sys.argv[1])
open(sys.argv[2], "w").write(head + body)
PYTHON

# Copy the synthesis stages as hints
cp -r "$stages" "$work/in/stages"

# Fill in the job
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|${EQCHECK_WALL:-3600}|" \
    "$tools/eqcheck.yaml" > "$work/job.yaml"

# Prove
cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
case $status in
    0) echo "eqcheck: PASS, the netlist equals the RTL" ;;
    1) echo "eqcheck: FAIL, the netlist differs from the RTL (see $work/eqcheck.log)" ;;
    *) echo "eqcheck: FAIL, no answer (exit $status, see $work/eqcheck.log)" ;;
esac
exit $status
