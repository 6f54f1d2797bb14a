#!/bin/bash
# The four tools of the flow must be on PATH; print their versions for the log.
set -euo pipefail
for tool in gatesyn laypnr poppy eqcheck; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool" >&2; exit 1; }
done
gatesyn --version
laypnr -version 2>/dev/null | head -1 || true
poppy --version
eqcheck --version
