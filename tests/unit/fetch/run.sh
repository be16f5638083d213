#!/bin/sh
# ----------------------------------------------------------------------
# run.sh
# Build and run the fetch unit testbenches
# ----------------------------------------------------------------------

set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/fetch}

make -C "$here" --no-print-directory BUILD="$build" fetch reset status
