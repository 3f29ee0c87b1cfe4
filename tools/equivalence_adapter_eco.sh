#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# equivalence_adapter_eco.sh: top ECO netlist against its resynthesis
# -----------------------------------------------------------------------------
# tools/equivalence_adapter_eco.sh [--fault] GOLDEN_NETLIST ECO_NETLIST PARTITION_LIB
#
# eqcheck compares the two register by register, with scan held off. The
# ECO's copy loses its spare cells, whose outputs are open, and its lockup
# latches become buffers: they lie on scan paths alone. With --fault, the
# added XNOR of the ECO becomes an XOR in the copy, and the check must fail.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
fault=0
if [ "${1:-}" = "--fault" ]; then
  fault=1
  shift
fi
golden=$(realpath "$1")
candidate=$(realpath "$2")
partition_lib=$(realpath "$3")
flow_home=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "equivalence of the d2d_adapter ECO: $*"
  exit 1
}
[ -s "$golden" ] || fail "missing netlist $1"
[ -s "$candidate" ] || fail "missing netlist $2"
[ -s "$partition_lib" ] || fail "missing partition view $3"

# eqcheck refuses symbolic links in its paths and inputs in its own folder
work=build/eqcheck/d2d_adapter_eco
[ $fault -eq 1 ] && work=$work/fault
rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)

python3 - "$golden" "$candidate" "$work/in" "$fault" <<'PYTHON' || fail "netlist copies not written"
import re, sys
golden, candidate, folder, fault = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4] == "1"

def without_scan_out(text):
    header = re.search(r"module d2d_adapter\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    ports.remove("scan_out")
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\]\s+scan_out;)", r"\1wire\2", text, flags=re.M)
    if count != 1:
        sys.exit("scan_out not found")
    return text

open(f"{folder}/golden.v", "w").write(without_scan_out(open(golden).read()))

text = without_scan_out(open(candidate).read())
text, latches = re.subn(
    r"\n\s*DLLx\d+_ASAP7_75t_\w+\s+(scan_lockup_\S+)\s*\(\.CLK\([^()]*\),\s*\.D\(([^()]*)\),\s*\.Q\(([^()]*)\)\);",
    lambda match: f"\n BUFx2_ASAP7_75t_R {match.group(1)} (.A({match.group(2)}), .Y({match.group(3)}));", text)
text, spares = re.subn(r"\n\s*\w+_ASAP7_75t_\w+\s+spare_\S+\s*\([^;]*\);", "", text)
if latches == 0 or spares == 0:
    sys.exit(f"{latches} lockup latches and {spares} spare cells found")
if fault:
    text, flipped = re.subn(r"\bXNOR2x2_ASAP7_75t_R(\s+eco_inject_gate)", r"XOR2x2_ASAP7_75t_R\1", text, count=1)
    if flipped != 1:
        sys.exit("no added XNOR to flip")
    print("fault: an added XNOR became an XOR")
open(f"{folder}/candidate.v", "w").write(text)
print(f"copies: {latches} lockup latches as buffers, {spares} spare cells left out")
PYTHON

libs=()
for group in AO INVBUF OA SIMPLE; do
  for vt in R L SL; do
    libs+=($(ls "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz))
  done
done
for vt in R L SL; do
  libs+=("$flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done
libs+=("$partition_lib" "$flow_home/platforms/asap7/lib/NLDM/fakeram_256x128.lib")

cat > "$work/job.yaml" <<JOB
input_paths: [in/golden.v, in/candidate.v]
verilog_design1_top: d2d_adapter
verilog_design2_top: d2d_adapter
liberty_files: [$(IFS=,; echo "${libs[*]}")]
registers: paired
mode: strict
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
report_json: report.json
log_file: eqcheck.log
budget_wall_s: 1800
JOB

cd "$work"
eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -E 'Verdict' run.log | sed 's/.*\[eqcheck\] //'
if [ $fault -eq 1 ]; then
  [ $status -eq 1 ] || fail "the planted fault was not caught (exit $status)"
  echo "equivalence of the d2d_adapter ECO: the planted fault was caught"
  exit 0
fi
[ $status -eq 0 ] || fail "eqcheck exit $status, see $work/run.log"
