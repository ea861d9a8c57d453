# ------------------------------------------------------------------
# veneer_core_shift.toml   Core sign-off with the shift workload
# ------------------------------------------------------------------
# The same block and checks as veneer_core.toml; power and IR drop come
# from shift mode, over the second of two full chain loads of random
# patterns in the bench's shift run.

include = "signoff/veneer_core.toml"
name    = "veneer_core_shift"

[power]
mode     = "shift"
workload = "test=shift"
from_ns  = "shift_start_ns"
to_ns    = "shift_end_ns"
