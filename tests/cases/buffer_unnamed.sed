# The first hold cell takes a name that no repair gives.
0,/^ *[A-Za-z0-9_]* hold[0-9]* (/s/ hold\([0-9]*\) (/ spare\1 (/
