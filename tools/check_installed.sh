#!/usr/bin/env bash
# Installed design tools

set -u
missing=0

# Look for every tool that the build and the checks call
for tool in signoff gatesyn laypnr eqcheck poppy verilator openroad klayout; do
  if command -v "$tool" > /dev/null; then
    echo "found $tool"
  else
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
