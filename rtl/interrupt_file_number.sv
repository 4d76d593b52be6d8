// Interrupt-file number, the GPA bits under the MSI address mask packed lowest
// first. A full prefix count of the mask is too deep for one cycle, so the work
// is split at edge 5. Before it, each block of 8 bits is packed on its own and
// the offset of every block (the mask bits below it) is counted. After it, the
// packed blocks are ORed together at their offsets.
module interrupt_file_number
  import iommu_ctx_msi_pkg::*;
(
  input  logic clk,

  input  logic enable,
  input  logic [MSI_MASK_W-1:0] mask,
  input  logic [MSI_MASK_W-1:0] gpa_page,

  output logic [MSI_MASK_W-1:0] number
);

  localparam int BLOCK = 8;
  localparam int BLOCKS = (MSI_MASK_W + BLOCK - 1) / BLOCK;
  localparam int WIDE = BLOCKS * BLOCK;

  logic [WIDE-1:0] mask_wide;
  logic [WIDE-1:0] bits_wide;

  assign mask_wide = WIDE'(mask);
  assign bits_wide = WIDE'(gpa_page & mask);

  // Edge 4 to 5: pack inside each block, count the mask bits below each block
  logic [WIDE-1:0] packed_bits;
  logic [BLOCKS*6-1:0] offsets;

  for (genvar block = 0; block < BLOCKS; block++) begin : g_pack
    for (genvar position = 0; position < BLOCK; position++) begin : g_position
      logic [BLOCK-1:0] terms;

      for (genvar bit_index = 0; bit_index < BLOCK; bit_index++) begin : g_bit
        if (bit_index >= position) begin : g_term
          assign terms[bit_index] = bits_wide[block * BLOCK + bit_index]
            && $countones(mask_wide[block * BLOCK +: BLOCK] & BLOCK'((1 << bit_index) - 1))
               == position;
        end else begin : g_none
          assign terms[bit_index] = 1'b0;
        end
      end

      assign packed_bits[block * BLOCK + position] = |terms;
    end

    assign offsets[block * 6 +: 6] = 6'($countones(mask_wide & WIDE'((64'd1 << (block * BLOCK)) - 64'd1)));
  end

  logic [WIDE-1:0] held_bits;
  logic [BLOCKS*6-1:0] held_offsets;

  always_ff @(posedge clk) begin
    if (enable) begin
      held_bits <= packed_bits;
      held_offsets <= offsets;
    end
  end

  // Edge 5 to 6: place each block at its offset. Block b has at most 8b mask
  // bits below it, which bounds the offsets that can reach a position.
  for (genvar position = 0; position < MSI_MASK_W; position++) begin : g_place
    logic [WIDE-1:0] terms;

    for (genvar block = 0; block < BLOCKS; block++) begin : g_block
      for (genvar bit_index = 0; bit_index < BLOCK; bit_index++) begin : g_bit
        if (bit_index <= position && block * BLOCK >= position - bit_index) begin : g_term
          assign terms[block * BLOCK + bit_index] = held_bits[block * BLOCK + bit_index]
            && held_offsets[block * 6 +: 6] == 6'(position - bit_index);
        end else begin : g_none
          assign terms[block * BLOCK + bit_index] = 1'b0;
        end
      end
    end

    assign number[position] = |terms;
  end

endmodule
