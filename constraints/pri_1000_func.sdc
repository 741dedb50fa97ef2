# ---------------------------------------------------------------------------
# pri_1000_func.sdc   Functional mode of the speed grade pri_1000
# ---------------------------------------------------------------------------
set pri_mode func
source constraints/pri_1000.sdc
