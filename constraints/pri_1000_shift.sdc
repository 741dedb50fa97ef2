# ---------------------------------------------------------------------------
# pri_1000_shift.sdc   Scan shift mode of the speed grade pri_1000
# ---------------------------------------------------------------------------
set pri_mode shift
source constraints/pri_1000.sdc
