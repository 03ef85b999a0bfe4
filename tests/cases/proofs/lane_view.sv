
  // PROOF VIEW
  // What the rest of the block reads, and the path bits that matter at each depth. The node store
  // takes three group bits per level below the root (none for an L3 read), and the merge takes
  // seg_data only with seg_push.
  function automatic logic [8:0] depth_mask(input logic [1:0] depth);
    case (depth)
      2'd0:    return 9'h000;
      2'd1:    return 9'h007;
      2'd2:    return 9'h03F;
      default: return 9'h1FF;
    endcase
  endfunction

  logic [NUM_SLOTS-1:0][8:0] slot_path_seen;
  logic [8:0]                s2_path_seen;
  logic [8:0]                s3_path_seen;
  logic [8:0]                s4_path_seen;
  logic [8:0]                s5_path_seen;
  logic [8:0]                s6_path_seen;
  logic [63:0]               s6_record_seen;
  logic [8:0]                nreq_group_seen;
  logic [63:0]               seg_data_seen;

  always_comb
    for (int i = 0; i < NUM_SLOTS; i++)
      slot_path_seen[i] = slot_path[i] & depth_mask(slot_depth[i]);

  assign s2_path_seen    = s2_path & depth_mask(s2_depth);
  assign s3_path_seen    = s3_path & depth_mask(s3_depth);
  assign s4_path_seen    = s4_path & depth_mask(s4_depth);
  assign s5_path_seen    = s5_path & depth_mask(s5_depth);
  assign s6_path_seen    = s6_path & depth_mask(s6_depth);
  assign s6_record_seen  = s6_record ? s6_record_data : 64'd0;
  assign nreq_group_seen = nreq_group & depth_mask(nreq_kind);
  assign seg_data_seen   = seg_push ? seg_data : 64'd0;

endmodule
