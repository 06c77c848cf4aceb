# HD engine constraints: the memory BIST select in func and mbist
# The HD engine hands five macros to the memory BIST (three hit stores and two candidate banks)
# through the standard's capture register bist_en_q and one collar each, all named u_collar*, so
# the standard's holds and their reasons serve it unchanged. Sign-off reads this file after
# func.sdc in func, and mbist.sdc sources it.

source constraints/trk_engine/bist_select.sdc
