# ------------------------------------------------------------------
# veneer_chip_shift.toml   Chip sign-off with the shift workload
# ------------------------------------------------------------------
# The same chip and checks as veneer_chip.toml; power and IR drop come
# from shift mode, over the second of two full chain loads of random
# patterns in the bench's shift run.

include = "signoff/veneer_chip.toml"
name    = "veneer_chip_shift"

[power]
mode     = "shift"
workload = "test=shift"
from_ns  = "shift_start_ns"
to_ns    = "shift_end_ns"
