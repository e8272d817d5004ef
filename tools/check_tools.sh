#!/bin/bash
# Fail early when a tool that the build uses is missing; print the versions that the run used
set -u
status=0
for tool in gatesyn laypnr eqcheck poppy signoff verilator openroad yosys klayout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1
gatesyn --version 2>&1 | head -1
laypnr --version 2>&1 | head -1
eqcheck --version 2>&1 | head -1
poppy --version 2>&1 | head -1
signoff --version 2>&1 | head -1
verilator --version 2>&1 | head -1
