// Leading-zero count of the 76-bit sum magnitude, as a binary tree
module fma32_lzc (
  input  logic [75:0] value,
  output logic [6:0]  count,
  output logic        zero
);

  logic [127:0] padded;

  assign padded = {value, 52'b0};

  // Level l holds 64 >> l nodes, node 0 at the top, each covering 2^(l+1)
  // bits with an (l+1)-bit count.
  for (genvar l = 0; l < 7; l++) begin : g_level
    logic [(64 >> l) - 1:0]      valid;
    logic [(64 >> l) - 1:0][l:0] node_count;

    for (genvar i = 0; i < (64 >> l); i++) begin : g_node
      if (l == 0) begin : g_leaf
        assign valid[i] = padded[127 - 2*i] | padded[126 - 2*i];
        assign node_count[i] = ~padded[127 - 2*i];
      end else begin : g_inner
        assign valid[i] = g_level[l-1].valid[2*i] | g_level[l-1].valid[2*i+1];
        assign node_count[i] = g_level[l-1].valid[2*i] ? {1'b0, g_level[l-1].node_count[2*i]} : {1'b1, g_level[l-1].node_count[2*i+1]};
      end
    end
  end

  assign count = g_level[6].node_count[0];
  assign zero = ~g_level[6].valid[0];

endmodule
