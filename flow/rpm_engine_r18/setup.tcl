# rpm_engine of release 1.8 at 1.125 GHz: release 1.7's setup with a smaller hold margin after the tree

source flow/rpm_engine_r17/setup.tcl

# The routed hold at FF follows sign-off's within 0.2 ps, and the routed ECO mends what extraction
# takes back, so 2 ps over the uncertainty is kept after the tree.
set cts_hold_margin 2
