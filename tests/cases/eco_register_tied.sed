# the data pin of one register of the revision's routed netlist tied high, the column 3 merge sum's bit 10
/\\g_column\[3\]\.u_column\.sum_even\[10\]\$_DFF_P_ /,/;$/ s/\.D\([^)]*\)/.D(1'b1)/
