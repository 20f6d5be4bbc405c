// ===========================================================================
// cfe_part_patch.sv : ECO 1 logic added to one port of the partition
// ===========================================================================

// Inputs are the released netlist's own nets. Register outputs are the QN
// nets of its flip-flops, so they hold the complement of the register. The
// *_d inputs are the nets on the D pins of the named registers.
module cfe_part_patch (
  input  logic       reset_qn,
  input  logic       enable_qn,
  input  logic       locked_qn,
  input  logic [9:0] cycle_qn,
  input  logic       window_whole_qn,
  input  logic       known_qn,
  input  logic       known_d,
  input  logic       fast_qn,
  input  logic       fast_d,
  input  logic       changing_d,
  input  logic       valid_qn,
  input  logic [9:0] block_qn,
  input  logic       pending_qn,
  input  logic       pending_d,
  input  logic       in_gap_qn,
  input  logic       full_qn,
  input  logic       in_frame_qn,
  input  logic       dropped_d,
  input  logic       deleted_d,
  input  logic       lock_loss_d,
  output logic       valid_new_qn,
  output logic       window_whole_next,
  output logic       known_next,
  output logic       fast_next,
  output logic       changing_next,
  output logic       pending_next,
  output logic       in_frame_next,
  output logic       lock_loss_next
);

  logic       reset_n;
  logic       enable;
  logic       locked;
  logic       window_end;
  logic       window_counted;
  logic       window_missed;
  logic [9:0] block;
  logic       control;
  logic [7:0] block_type;
  logic       start;
  logic       terminate;
  logic       closing;
  logic       valid;
  logic       frame_open;
  logic       store;
  logic       disabled_next;

  assign reset_n = ~reset_qn;
  assign enable  = ~enable_qn;
  assign locked  = ~locked_qn;

  // Lock loss
  assign lock_loss_next = lock_loss_d & enable;

  // Whole rate windows
  assign window_end        = &(~cycle_qn);
  assign window_counted    = ~window_whole_qn & enable & locked;
  assign window_missed     = window_end & ~window_counted;
  assign window_whole_next = reset_n & (window_end | window_counted);

  assign known_next    = window_missed ? (~known_qn & reset_n & enable) : known_d;
  assign fast_next     = window_missed ? (~fast_qn & reset_n & enable) : fast_d;
  assign changing_next = ~window_missed & changing_d;

  // Closing error block after a disable
  assign block      = ~block_qn;
  assign control    = (block[1:0] == 2'b01);
  assign block_type = block[9:2];

  assign start = control & ((block_type == 8'h78) | (block_type == 8'h33) | (block_type == 8'h66));

  always_comb begin
    case (block_type)
      8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: terminate = control;
      default:                                                terminate = 1'b0;
    endcase
  end

  assign closing      = enable_qn & ~pending_qn & full_qn & in_gap_qn;
  assign valid        = ~valid_qn | closing;
  assign valid_new_qn = ~valid;

  assign frame_open    = locked & ((valid & start) | (~in_frame_qn & ~(valid & terminate)));
  assign in_frame_next = reset_n & enable & frame_open;

  // dropped_d and deleted_d carry the partition reset already.
  assign store         = valid & ~deleted_d & full_qn;
  assign disabled_next = dropped_d | (reset_n & (store ? (pending_qn & frame_open) : (frame_open | ~pending_qn)));
  assign pending_next  = enable ? pending_d : disabled_next;

endmodule
