# the first top-row lane turned to MX, with its pins away from the spine
s/^( *- g_lane\\\[0\\\]\.u_lane agg_lane \+ (FIXED|PLACED) \( [0-9]+ [0-9]+ \)) N ;/\1 FS ;/
