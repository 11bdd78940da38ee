# The single-port derivative with the power workload set to its memory test, for the run record: the
# window of the vectors run in which the test runs on fault-free models, as the bench prints it. Run it
# with --only power.
include = "signoff/hortensia_ibt_single_port.toml"

[power]
workload = "+test=vectors +vector_root=build/single_port/"
from_ns = "memtest_from_ns"
to_ns = "memtest_to_ns"
