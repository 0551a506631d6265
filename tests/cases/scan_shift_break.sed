# The first scan flop's shift enable is tied low, so that it takes its functional input and the
# chain through it breaks.
0,/\.SE(/s/\.SE([^)]*)/.SE(1'b0)/
