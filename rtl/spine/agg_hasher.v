module agg_hasher (
    input  wire [55:0] pair,
    output wire [31:0] hash
);

    // bit i of the hash is the parity of the pair masked by row i
    wire [55:0] row [0:31];

    assign row[0] = 56'hce0113e509323a;
    assign row[1] = 56'h78f63fb904c228;
    assign row[2] = 56'h48d0d03e29b915;
    assign row[3] = 56'h73fe98c7b88ad4;
    assign row[4] = 56'h1176c29c4c8c1f;
    assign row[5] = 56'h0a250fdbb02f1d;
    assign row[6] = 56'hadc010591b5abf;
    assign row[7] = 56'h2fdf299d4d1cd0;
    assign row[8] = 56'ha406e7c13e56c8;
    assign row[9] = 56'hfc6f7e9f25b400;
    assign row[10] = 56'hf8f36680ba5e1e;
    assign row[11] = 56'hf36dcbffb9f3f8;
    assign row[12] = 56'ha1152bcd424af1;
    assign row[13] = 56'h5020a5f07536b3;
    assign row[14] = 56'hf9bc7aea16439d;
    assign row[15] = 56'hc53015eacfec3b;
    assign row[16] = 56'hc088e8b81257a2;
    assign row[17] = 56'h5529c17eb88c61;
    assign row[18] = 56'h06f679e2ed7aa2;
    assign row[19] = 56'hc4dfb1e0a25326;
    assign row[20] = 56'h7fa3f649a7171b;
    assign row[21] = 56'hb1462553064afb;
    assign row[22] = 56'h3b87e8fde83f22;
    assign row[23] = 56'h07b3cd207fde75;
    assign row[24] = 56'h2cf697cd7aab36;
    assign row[25] = 56'h4e1b53137461d3;
    assign row[26] = 56'h86b5277668dd37;
    assign row[27] = 56'h64ad578c70d3d7;
    assign row[28] = 56'he5387c2939de25;
    assign row[29] = 56'hcfd1b9fb56b87d;
    assign row[30] = 56'h8f984a29fd49ef;
    assign row[31] = 56'heb86156f2b88e8;

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : g_bit
            assign hash[i] = ^(pair & row[i]);
        end
    endgenerate

endmodule
