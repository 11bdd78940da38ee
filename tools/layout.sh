#!/usr/bin/env bash
# Layout shell hook for the own checks

set -euo pipefail

# Run one OpenROAD Tcl script in the layout tool and leave
exec "${LAYPNR:-/usr/local/bin/laypnr}" -exit "$@"
