# the lane's static drop set to 3.5%, over the whole rail's 3% on its own
s/"ir_drop_pct": [0-9.eE+-]+/"ir_drop_pct": 3.5/
