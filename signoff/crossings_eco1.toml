# Clock-domain crossings that the ECO of release 1.1 adds

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_jtag_tap.test_logic_reset"]
to = ["u_core.u_mbist.u_sync_tap_reset.stage1"]
reason = "The TAP's Test-Logic-Reset flop is a level that changes at most once a TCK period. The memory test takes it through a two-flop synchronizer that resets to 0 under rst_n, and only sets its start qualifier from the synchronized level, so a late or missed edge only delays the qualifier."
