# -----------------------------------------------------------------------------
# badlands_test_memory.toml : release 1.4 power and drop in the memory test
# -----------------------------------------------------------------------------

# The sign-off of release 1.4 with the activity of the bench run that
# executes the memory test in place of the functional workload. Only its
# power and ir checks are run from it (make power-mbist-test), whose command
# line names that run and the window of the test in it.

include = "signoff/badlands_test.toml"

[vars]
memory_test_run  = "+test=workload"
memory_test_from = "0"
memory_test_to   = "0"

[power]
workload = "$memory_test_run"
from_ns  = "$memory_test_from"
to_ns    = "$memory_test_to"
