#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# equivalence_module.sh: partition netlist against RTL with eqcheck
# -----------------------------------------------------------------------------
# tools/equivalence_module.sh [--fault] NETLIST STAGES_DIR
#
# With --fault, one AND2 of the netlist copy becomes an OR2, and the check
# must fail.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
fault=0
if [ "${1:-}" = "--fault" ]; then
  fault=1
  shift
fi
netlist=$(realpath "$1")
stages=$(realpath "$2")
flow_home=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "equivalence of d2d_module: $*"
  exit 1
}
[ -s "$netlist" ] || fail "missing netlist $1"
[ -d "$stages" ] || fail "missing synthesis stages $2"

# eqcheck refuses symbolic links in its paths and inputs in its own folder:
# it runs in the resolved folder, with its inputs one folder below.
work=build/eqcheck/d2d_module
[ $fault -eq 1 ] && work=$work/fault
rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)

# =============================================================================
# Reference
# =============================================================================

libs=()
for vt in R L SL; do
  for group in AO INVBUF OA SIMPLE; do
    libs+=($(ls "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz))
  done
  libs+=("$flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done

sources=(rtl/common/d2d_pkg.sv)
for file in $(ls rtl/common/*.sv | sort) $(ls rtl/module/*.sv | sort); do
  [ "$file" = rtl/common/d2d_pkg.sv ] || sources+=("$file")
done

gatesyn ref --top d2d_module $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; fail "reference not written"; }
grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' "$work/in/findings.txt" | sed 's/^/reference finding: /'

# =============================================================================
# Candidate
# =============================================================================

# The copy keeps scan_out as an internal wire, so the chains' last stages stay
# connected, and leaves it out of the port list.
python3 - "$netlist" "$work/in/net.v" <<'PYTHON' || fail "scan outputs not removed from the netlist copy"
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module d2d_module \((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(1)
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\]\s+scan_out;)", r"\1wire\2", text, flags=re.M)
if count != 1:
    sys.exit(1)
open(sys.argv[2], "w").write(text)
PYTHON

if [ $fault -eq 1 ]; then
  victim=$(grep -m 1 -E '^ *AND2x2_ASAP7_75t_[A-Z]+ ' "$work/in/net.v" | awk '{print $2}')
  [ -n "$victim" ] || fail "fault not planted: no AND2x2 in the netlist"
  sed -i -E "0,/^( *)AND2x2_(ASAP7_75t_[A-Z]+ )/s//\1OR2x2_\2/" "$work/in/net.v"
  echo "fault: $victim turned from AND2 into OR2"
fi

cp -r "$stages" "$work/in/stages"
liberty=$(printf "'%s', " "${libs[@]}")
sed "s|@LIBERTY@|${liberty%, }|" tools/equivalence_module.yaml > "$work/job.yaml"

# =============================================================================
# Proof
# =============================================================================

start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
echo "equivalence of d2d_module: exit $status after $(( $(date +%s) - start )) s"
if grep -q 'Verdict:' "$work/run.log"; then
  grep -m 1 'Verdict:' "$work/run.log" | sed 's/^.*\[eqcheck\] //'
else
  tail -5 "$work/run.log"
fi
grep -E 'diagnosis:' "$work/run.log" | head -5 | sed 's/^.*\[eqcheck\] //'

if [ $fault -eq 1 ]; then
  [ $status -eq 0 ] && fail "the changed gate was not caught"
  echo "equivalence of d2d_module: the changed gate was caught"
  exit 0
fi
[ $status -eq 0 ] || fail "not proved"
