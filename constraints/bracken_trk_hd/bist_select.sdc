# HD top constraints: the memory BIST select in func and mbist
# The HD top hands 22 macros to the memory BIST, 20 of them inside the engines. Its BIST
# controller's register bist_en and its two collars, u_history_collar beside the 512x64 history
# store and u_buffer_collar beside the track buffer, carry the standard's names, so the standard's
# holds and their reasons serve it unchanged. Sign-off reads this file after func.sdc in func, and
# mbist.sdc sources it.

source constraints/bracken_trk/bist_select.sdc
