// ============================================================================
// prefix_adder.sv  Two- or three-operand Kogge-Stone adder
// ============================================================================

module prefix_adder #(
  parameter int WIDTH     = 32,
  parameter int OPERANDS  = 3,
  parameter bit KEEP_TREE = 0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Carry-save stage, left out for two operands (c unused)
  logic [WIDTH-1:0] partial;
  logic [WIDTH-1:0] carries;

  if (OPERANDS == 3) begin : g_carry_save
    assign partial = a ^ b ^ c;
    assign carries = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) |
                      (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
  end else begin : g_two_operands
    assign partial = a;
    assign carries = b;
  end

  // Generate and propagate, combined over spans of 1, 2, 4 and more bits
  logic [WIDTH-1:0] generate_bits  [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];

  assign generate_bits[0]  = partial & carries;
  assign propagate_bits[0] = partial ^ carries;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (position >= SPAN) begin : g_combine
        logic combined_generate;
        logic combined_propagate;

        assign combined_generate  = generate_bits[level][position] |
                                    (propagate_bits[level][position] &
                                     generate_bits[level][position - SPAN]);
        assign combined_propagate = propagate_bits[level][position] &
                                    propagate_bits[level][position - SPAN];

        // Area mapping folds a tree back into a ripple chain wherever the
        // block's longest cone leaves it slack in ABC's own model, so the
        // recurrences keep every combining node as a net of its own. Nodes
        // are kept as single bits and passed bits are not kept at all,
        // because synthesis splits a kept bus in pointer order and buffers
        // every kept alias, which reordered the netlist from run to run.
        if (KEEP_TREE) begin : g_kept
          (* keep *) logic kept_generate;
          (* keep *) logic kept_propagate;

          assign kept_generate                       = combined_generate;
          assign kept_propagate                      = combined_propagate;
          assign generate_bits[level + 1][position]  = kept_generate;
          assign propagate_bits[level + 1][position] = kept_propagate;
        end else begin : g_free
          assign generate_bits[level + 1][position]  = combined_generate;
          assign propagate_bits[level + 1][position] = combined_propagate;
        end
      end else begin : g_pass
        assign generate_bits[level + 1][position]  = generate_bits[level][position];
        assign propagate_bits[level + 1][position] = propagate_bits[level][position];
      end
    end
  end

  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
