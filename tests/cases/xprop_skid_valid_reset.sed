# the skid buffer's output valid left out of its reset
/if (!rst_n) begin/,/end else begin/{/main_valid <= 1'b0;/d}
