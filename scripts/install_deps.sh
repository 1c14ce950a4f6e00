#!/bin/bash
# tools that the checks need; the EDA tools come with the machine, the rest from Debian
set -euo pipefail

missing=()
for tool in signoff verilator yosys openroad klayout python3 make; do
    command -v "$tool" > /dev/null || missing+=("$tool")
done
make -s -f tools/tools.mk -f - check-tools <<'MAKE' || missing+=("team tools")
check-tools:
	@for tool in $(SYNTH) $(PNR) $(SIMULATOR) $(EQUIVALENCE); do command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; done
MAKE

python3 -c "import klayout.db" 2> /dev/null || missing+=("python3 module klayout")

if [ ${#missing[@]} -gt 0 ]; then
    echo "missing tools: ${missing[*]}" >&2
    exit 1
fi
