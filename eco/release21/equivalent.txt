# -----------------------------------------------------------------------------
# equivalent.txt: mutants of the release 2.1 logic proved equivalent
# -----------------------------------------------------------------------------
# name | formal proof (make formal) that the mutant cannot change the ports
sent_not_valid     | formal/inject_sent.sby task proof_valid, with control_valid failing
sent_state_reset   | formal/inject_sent.sby task proof_state, with control_state failing
