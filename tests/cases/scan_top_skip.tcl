# The top's own chain skips its 99th flop.
set skip_chain 16
source tests/cases/scan_chain_skip.tcl
