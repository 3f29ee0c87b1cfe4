#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh: formal proofs and covers, each with its control
# -----------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=$(mkdir -p "${FORMAL_BUILD:-build/formal}" && cd "${FORMAL_BUILD:-build/formal}" && pwd)
proofs=${FORMAL_PROOFS:-"rx_gearbox module_ready inject_drop inject_request inject_collision inject_sent"}

# Mutant copy of one RTL file: module renamed and one expression replaced,
# which must be found exactly once
mutate() {
  python3 - "$1" "$2" "$3" "$4" <<'PYTHON'
import re, sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
module = re.search(r"^module (\w+)", text, re.M).group(1)
if text.count(old) != 1:
    sys.exit(f"{source}: '{old}' found {text.count(old)} times, expected once")
text = text.replace(old, new)
text = re.sub(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.M)
open(target, "w").write(text)
PYTHON
}

failed=0
for proof in $proofs; do
  work="$build/$proof"
  rm -rf "$work"
  mkdir -p "$work"
  cp formal/$proof.sby formal/${proof}_*.sv rtl/common/d2d_pkg.sv "$work/"
  tasks="proof control"

  # Register block, clocks and transmit path for the injection proofs
  case "$proof" in
    inject_*)
      cp formal/cells.sv formal/inject_clocks.sv rtl/common/d2d_clock_mux.sv rtl/common/d2d_sync.sv \
         rtl/adapter/d2d_clock_reset.sv rtl/adapter/d2d_cfg_bridge.sv rtl/adapter/d2d_reg_block.sv \
         rtl/common/d2d_crc16.sv rtl/common/d2d_retry_ram.sv tb/models/fakeram_256x128.sv \
         rtl/adapter/d2d_tx_sched.sv rtl/adapter/d2d_tx_retry.sv rtl/adapter/d2d_tx_path.sv "$work/"
      ;;
  esac

  case "$proof" in
    rx_gearbox)
      cp rtl/module/d2d_rx_gearbox.sv "$work/"
      mutate rtl/module/d2d_rx_gearbox.sv "$work/d2d_rx_gearbox_mutant.sv" \
        "if (word_valid && waiting == 2'd1 && !pair_ready)" "if (word_valid && 1'b1 && !pair_ready)" || exit 1
      ;;
    module_ready)
      cp rtl/common/d2d_clock_mux.sv rtl/common/d2d_sync.sv rtl/adapter/d2d_clock_reset.sv \
         rtl/adapter/d2d_cfg_bridge.sv rtl/adapter/d2d_reg_block.sv rtl/adapter/d2d_module_clock_ctrl.sv "$work/"
      cp formal/cells.sv "$work/"
      mutate rtl/adapter/d2d_module_clock_ctrl.sv "$work/d2d_module_clock_ctrl_mutant.sv" \
        "~{MODULES{divider_stop}}" "~{MODULES{1'b0}}" || exit 1
      ;;
    inject_drop)
      mutate rtl/adapter/d2d_tx_path.sv "$work/d2d_tx_path_mutant.sv" \
        "inject_drop = !inject_reset_n_q || !link_enable" "inject_drop = !link_enable" || exit 1
      ;;
    inject_request)
      mutate rtl/adapter/d2d_reg_block.sv "$work/d2d_reg_block_mutant.sv" \
        "inject_request   <= 1'b0;" "" || exit 1
      ;;
    inject_collision)
      mutate rtl/adapter/d2d_tx_path.sv "$work/d2d_tx_path_fire.sv" \
        "inject_armed <= !inject_fire;" "inject_armed <= !inject_fire || (inject_request && !inject_seen_q);" || exit 1
      mutate rtl/adapter/d2d_tx_path.sv "$work/d2d_tx_path_leave.sv" \
        "(active_q && link_state != LINK_ACTIVE)" "(active_q && link_state == LINK_RESET)" || exit 1
      tasks="cover proof control_fire control_leave control_read_fire control_read_leave"
      ;;
    inject_sent)
      # Release 2.1 RTL, patched in the work folder
      cp -r rtl "$work/rtl"
      patch -p1 -s -d "$work" < eco/release21/rtl.patch || exit 1
      cp "$work/rtl/adapter/d2d_tx_path.sv" "$work/rtl/adapter/d2d_link_fsm.sv" "$work/"
      mutate "$work/d2d_tx_path.sv" "$work/d2d_tx_path_not_valid.sv" \
        "inject_fire && rst_n && valid_q && link_state != LINK_RESET" \
        "inject_fire && rst_n && link_state != LINK_RESET" || exit 1
      mutate "$work/d2d_tx_path.sv" "$work/d2d_tx_path_state_reset.sv" \
        "inject_fire && rst_n && valid_q && link_state != LINK_RESET" \
        "inject_fire && rst_n && valid_q" || exit 1
      tasks="proof_valid control_valid proof_state control_state"
      ;;
    *)
      echo "unknown proof $proof"
      exit 1
      ;;
  esac

  # Proofs and covers must pass, and every control must find a counterexample
  start=$(date +%s)
  (cd "$work" && timeout "${FORMAL_TIMEOUT:-3600}" sby -j "${FORMAL_JOBS:-4}" -f "$proof.sby" $tasks > sby.log 2>&1)
  for task in $tasks; do
    status=""
    for verdict in PASS FAIL UNKNOWN TIMEOUT ERROR; do
      [ -e "$work/${proof}_$task/$verdict" ] && status=$verdict
    done
    want=PASS
    case "$task" in
      control*) want=FAIL ;;
    esac
    if [ "$status" = "$want" ]; then
      result=ok
    else
      result=MISS
      failed=$((failed + 1))
    fi
    printf '%-16s %-18s %-8s expected %-5s %s\n' "$proof" "$task" "${status:-none}" "$want" "$result"
  done
  echo "    $(( $(date +%s) - start )) s, log $work/sby.log"
done
[ "$failed" -eq 0 ]
