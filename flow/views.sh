#!/bin/bash
# Write a routed level's views, each in a session of its own
#
#   flow/views.sh LEVEL "OPENROAD COMMAND" [MODE...]
set -euo pipefail

level=$1
openroad=$2
shift 2

# Abstract, then Liberty one corner at a time
LEVEL=$level $openroad flow/views.tcl
for corner in slow typical fast; do
    LEVEL=$level VIEW_CORNER=$corner $openroad flow/views.tcl
done

# Constraints of each mode, written flat
for mode in "$@"; do
    LEVEL=$level VIEW_MODE=$mode $openroad flow/views.tcl
done
touch build/flow/$level/views.done
