#!/usr/bin/env bash
# deliberate test bug: the fast model is written with the slow corner's
# libraries, so it carries slow delays under the fast name.
set -euo pipefail
make --no-print-directory -o build/flow/9_final.odb build/flow/views/geneva_evm_fast.lib 'FAST_LIBS=$(SLOW_LIBS)'
