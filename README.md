# Pangani-FC

Pangani-FC is the exact-match flow cache of a 400G SmartNIC fast path, built on ASAP7 for a 941 ps core clock.

## Test

The test command is `make ci`. The tools behind each step, and their versions, are listed in `tools/README.rst`.
