// Bathinda-DMA body

  localparam int CHUNK_QUEUE_DEPTH = 4;

  // Resets
  logic core_rst_n;
  logic line_req_rst_n;
  logic line_rd_rst_n;
  logic line_wr_rst_n;
  logic mmu_in_core_rst_n;
  logic mmu_in_core_synced_n;
  logic mmu_side_rst_n;
  logic core_in_mmu_rst_n;
  logic core_in_mmu_synced_n;
  logic mmu_reset_seen;
  logic core_reset_seen;
  logic mmu_port_enable;
  logic mmu_port_mmu_rst_n;
  logic mmu_port_core_rst_n;

  // Decoder and context table
  logic         release_valid;
  logic [4:0]   release_ctx;
  logic         load_valid;
  logic         load_ready;
  logic [4:0]   load_ctx;
  logic [56:0]  load_src;
  logic [56:0]  load_dst;
  logic [31:0]  load_remaining;
  logic [19:0]  load_pasid;
  logic [15:0]  load_tag;
  logic         load_done;
  logic [4:0]   load_done_ctx;
  logic         reject_valid;
  logic         reject_ready;
  logic [15:0]  reject_tag;
  logic         inval_credit;
  logic         inval_valid;
  logic         inval_ready;
  logic [1:0]   inval_scope;
  logic [19:0]  inval_pasid;
  logic [44:0]  inval_vpn;
  logic [15:0]  inval_tag;
  logic         stale_mark;
  logic [6:0]   inflight_limit;
  logic         decoder_cmd_ready;

  logic         read_valid;
  logic [4:0]   read_ctx;
  logic         tag_read_valid;
  logic [4:0]   tag_read_ctx;
  logic [56:0]  read_src;
  logic [56:0]  read_dst;
  logic [31:0]  read_remaining;
  logic [19:0]  read_pasid;
  logic [15:0]  read_tag;
  logic         note_valid;
  logic         note_ready;
  logic [4:0]   note_ctx;
  logic [1:0]   note_status;
  logic [56:0]  note_va;
  logic         update_valid;
  logic [4:0]   update_ctx;
  logic [56:0]  update_src;
  logic [56:0]  update_dst;
  logic [31:0]  update_remaining;
  logic [19:0]  update_pasid;
  logic [15:0]  update_tag;

  // Scheduler to IOTLB
  logic         chunk_valid;
  logic [4:0]   chunk_ctx;
  logic [19:0]  chunk_pasid;
  logic [56:0]  chunk_src;
  logic [56:0]  chunk_dst;
  logic         chunk_first;
  logic         chunk_last;
  logic [6:0]   chunk_src_lines;
  logic [6:0]   chunk_dst_lines;
  logic [5:0]   chunk_src_last;
  logic [5:0]   chunk_dst_last;
  logic [6:0]   chunk_lines_a;
  logic         chunk_two_pages;
  logic [31:0]  fault_stop;
  logic         abort_stop_valid;
  logic [4:0]   abort_stop_ctx;
  logic [31:0]  under_limit;
  logic         hold_grant;
  logic         release_a_valid;
  logic [4:0]   release_a_ctx;
  logic         release_b_valid;
  logic [4:0]   release_b_ctx;
  logic [31:0]  pending;
  logic [31:0]  stopped;

  // IOTLB to streamer
  logic         queue_push;
  logic [1:0]   queue_kind;
  logic [4:0]   queue_ctx;
  logic         queue_first;
  logic         queue_last;
  logic [57:0]  queue_src_line;
  logic [51:0]  queue_page_b;
  logic [6:0]   queue_lines_a;
  logic [6:0]   queue_src_lines;
  logic [5:0]   queue_src_offset;
  logic [5:0]   queue_src_last;
  logic [57:0]  queue_dst_line;
  logic [5:0]   queue_dst_offset;
  logic [5:0]   queue_dst_last;
  logic [6:0]   queue_dst_lines;
  logic [50:0]  queue_src_va_line;
  logic [2:0]   queue_status;
  logic [56:0]  queue_fault_va;
  logic [15:0]  queue_tag;
  logic         queue_pop;

  // IOTLB to MMU bridge
  logic         request_valid;
  logic         request_ready;
  logic [1:0]   request_id;
  logic [19:0]  request_pasid;
  logic [44:0]  request_vpn;
  logic         request_write;
  logic         response_valid;
  logic         response_ready;
  logic [1:0]   response_id;
  logic [51:0]  response_ppn;
  logic         response_fault;
  logic         response_read;
  logic         response_write;
  logic         bridge_req_valid;
  logic         bridge_rsp_ready;

  // Streamer, tracker and line datapath
  logic         alloc_ready;
  logic [5:0]   alloc_tag;
  logic         alloc_valid;
  logic [4:0]   alloc_ctx;
  logic [6:0]   alloc_slot;
  logic [5:0]   alloc_rotate;
  logic [5:0]   alloc_first;
  logic [5:0]   alloc_last;
  logic         lookup_valid;
  logic [5:0]   lookup_tag;
  logic         lookup_hit;
  logic [6:0]   lookup_slot;
  logic [5:0]   lookup_rotate;
  logic [5:0]   lookup_first;
  logic [5:0]   lookup_last;
  logic         free_valid;
  logic [5:0]   free_tag;
  logic         sent_valid;
  logic [5:0]   sent_tag;
  logic         streamer_req_valid;
  logic         datapath_rd_ready;
  logic         datapath_wr_valid;

  logic         staging_write_valid;
  logic [6:0]   staging_write_slot;
  logic [511:0] staging_write_data;
  logic         staging_write_ue;
  logic [5:0]   staging_write_ue_pos;
  logic         staging_retire;
  logic         staging_head_valid;
  logic [7:0]   retire_pointer;
  logic [511:0] staging_read_data;
  logic         staging_read_ue;
  logic [5:0]   staging_read_ue_pos;

  logic         record_valid;
  logic         record_ready;
  logic [1:0]   record_kind;
  logic [4:0]   record_ctx;
  logic         record_copy_first;
  logic         record_copy_last;
  logic [6:0]   record_first_slot;
  logic [6:0]   record_src_lines;
  logic [5:0]   record_src_offset;
  logic [5:0]   record_dst_offset;
  logic [5:0]   record_dst_last;
  logic [6:0]   record_dst_lines;
  logic [57:0]  record_dst_line;
  logic [5:0]   record_rotate;
  logic [50:0]  record_src_va_line;
  logic [2:0]   record_status;
  logic [56:0]  record_fault_va;
  logic [15:0]  record_tag;

  // Write-side events
  logic         event_valid;
  logic [4:0]   event_ctx;
  logic [6:0]   event_bytes;
  logic         event_chunk_done;
  logic         event_copy_done;
  logic         event_abort;
  logic [2:0]   event_status;
  logic [56:0]  event_va;
  logic         event_inval;
  logic [15:0]  event_tag;
  logic         reporter_cpl_valid;

  // Synchronize each reset into both clock domains

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_rst_n)
  );

  // Each of the line port's three handshake gates takes a synchronizer of
  // its own beside its pin, with no scan bypass, so that its reset input
  // comes straight from a flip-flop next to it. In test the tester holds
  // rst_n inactive while the chains shift, and the gates then stay open.
  reset_sync u_line_req_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (1'b0),
    .sync_rst_n  (line_req_rst_n)
  );

  reset_sync u_line_rd_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (1'b0),
    .sync_rst_n  (line_rd_rst_n)
  );

  reset_sync u_line_wr_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (1'b0),
    .sync_rst_n  (line_wr_rst_n)
  );

  // The MMU port's gates take a synchronizer of each reset of their own,
  // beside the east edge and with no scan bypass, so that no path runs from
  // a reset pin across the block to the port.
  reset_sync u_mmu_port_reset_sync (
    .clk         (mmu_clk),
    .async_rst_n (mmu_rst_n),
    .scan_mode   (1'b0),
    .sync_rst_n  (mmu_port_mmu_rst_n)
  );

  reset_sync u_mmu_port_core_reset_sync (
    .clk         (mmu_clk),
    .async_rst_n (rst_n),
    .scan_mode   (1'b0),
    .sync_rst_n  (mmu_port_core_rst_n)
  );

  reset_sync u_mmu_reset_in_core_sync (
    .clk         (clk),
    .async_rst_n (mmu_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (mmu_in_core_rst_n)
  );

  reset_sync u_mmu_reset_sync (
    .clk         (mmu_clk),
    .async_rst_n (mmu_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (mmu_side_rst_n)
  );

  reset_sync u_core_reset_in_mmu_sync (
    .clk         (mmu_clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_in_mmu_rst_n)
  );

  // Make both edges of the far reset synchronous before logic uses it
  bit_sync #(
    .RESET_VALUE (1'b0)
  ) u_mmu_reset_seen_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .in    (mmu_in_core_rst_n),
    .out   (mmu_in_core_synced_n)
  );

  bit_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_seen_sync (
    .clk   (mmu_clk),
    .rst_n (mmu_side_rst_n),
    .in    (core_in_mmu_rst_n),
    .out   (core_in_mmu_synced_n)
  );

  assign mmu_reset_seen  = !mmu_in_core_synced_n;
  assign core_reset_seen = !core_in_mmu_synced_n;
  assign mmu_port_enable = mmu_port_mmu_rst_n && mmu_port_core_rst_n;

  // Close the ports at once on reset

  assign cmd_ready      = decoder_cmd_ready && core_rst_n;
  assign cpl_valid      = reporter_cpl_valid && core_rst_n;
  assign line_req_valid = streamer_req_valid && line_req_rst_n;
  assign line_rd_ready  = datapath_rd_ready && line_rd_rst_n;
  assign line_wr_valid  = datapath_wr_valid && line_wr_rst_n;
  assign mmu_req_valid  = bridge_req_valid && mmu_port_enable;
  assign mmu_rsp_ready  = bridge_rsp_ready && mmu_port_enable;

  assign scan_out = '0;

  // Connect the units

  cmd_decoder u_cmd_decoder (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (decoder_cmd_ready),
    .cmd_data       (cmd_data),
    .release_valid  (release_valid),
    .release_ctx    (release_ctx),
    .load_valid     (load_valid),
    .load_ready     (load_ready),
    .load_ctx       (load_ctx),
    .load_src       (load_src),
    .load_dst       (load_dst),
    .load_remaining (load_remaining),
    .load_pasid     (load_pasid),
    .load_tag       (load_tag),
    .reject_valid   (reject_valid),
    .reject_ready   (reject_ready),
    .reject_tag     (reject_tag),
    .inval_credit   (inval_credit),
    .inval_valid    (inval_valid),
    .inval_ready    (inval_ready),
    .inval_scope    (inval_scope),
    .inval_pasid    (inval_pasid),
    .inval_vpn      (inval_vpn),
    .inval_tag      (inval_tag),
    .stale_mark     (stale_mark),
    .inflight_limit (inflight_limit)
  );

  context_table u_context_table (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .read_valid       (read_valid),
    .read_ctx         (read_ctx),
    .tag_read_valid   (tag_read_valid),
    .tag_read_ctx     (tag_read_ctx),
    .read_src         (read_src),
    .read_dst         (read_dst),
    .read_remaining   (read_remaining),
    .read_pasid       (read_pasid),
    .read_tag         (read_tag),
    .update_valid     (update_valid),
    .update_ctx       (update_ctx),
    .update_src       (update_src),
    .update_dst       (update_dst),
    .update_remaining (update_remaining),
    .update_pasid     (update_pasid),
    .update_tag       (update_tag),
    .note_valid       (note_valid),
    .note_ready       (note_ready),
    .note_ctx         (note_ctx),
    .note_status      (note_status),
    .note_va          (note_va),
    .load_valid       (load_valid),
    .load_ready       (load_ready),
    .load_ctx         (load_ctx),
    .load_src         (load_src),
    .load_dst         (load_dst),
    .load_remaining   (load_remaining),
    .load_pasid       (load_pasid),
    .load_tag         (load_tag),
    .load_done        (load_done),
    .load_done_ctx    (load_done_ctx)
  );

  copy_scheduler u_copy_scheduler (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .load_done        (load_done),
    .load_done_ctx    (load_done_ctx),
    .fault_stop       (fault_stop),
    .abort_stop_valid (abort_stop_valid),
    .abort_stop_ctx   (abort_stop_ctx),
    .under_limit      (under_limit),
    .hold_grant       (hold_grant),
    .read_valid       (read_valid),
    .read_ctx         (read_ctx),
    .read_src         (read_src),
    .read_dst         (read_dst),
    .read_remaining   (read_remaining),
    .read_pasid       (read_pasid),
    .read_tag         (read_tag),
    .update_valid     (update_valid),
    .update_ctx       (update_ctx),
    .update_src       (update_src),
    .update_dst       (update_dst),
    .update_remaining (update_remaining),
    .update_pasid     (update_pasid),
    .update_tag       (update_tag),
    .chunk_valid      (chunk_valid),
    .chunk_ctx        (chunk_ctx),
    .chunk_pasid      (chunk_pasid),
    .chunk_src        (chunk_src),
    .chunk_dst        (chunk_dst),
    .chunk_first      (chunk_first),
    .chunk_last       (chunk_last),
    .chunk_src_lines  (chunk_src_lines),
    .chunk_dst_lines  (chunk_dst_lines),
    .chunk_src_last   (chunk_src_last),
    .chunk_dst_last   (chunk_dst_last),
    .chunk_lines_a    (chunk_lines_a),
    .chunk_two_pages  (chunk_two_pages),
    .release_a_valid  (release_a_valid),
    .release_a_ctx    (release_a_ctx),
    .release_b_valid  (release_b_valid),
    .release_b_ctx    (release_b_ctx),
    .pending          (pending),
    .stopped          (stopped)
  );

  iotlb #(
    .QUEUE_DEPTH (CHUNK_QUEUE_DEPTH),
    .SETS        (IOTLB_SETS)
  ) u_iotlb (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .chunk_valid       (chunk_valid),
    .chunk_ctx         (chunk_ctx),
    .chunk_pasid       (chunk_pasid),
    .chunk_src         (chunk_src),
    .chunk_dst         (chunk_dst),
    .chunk_first       (chunk_first),
    .chunk_last        (chunk_last),
    .chunk_src_lines   (chunk_src_lines),
    .chunk_dst_lines   (chunk_dst_lines),
    .chunk_src_last    (chunk_src_last),
    .chunk_dst_last    (chunk_dst_last),
    .chunk_lines_a     (chunk_lines_a),
    .chunk_two_pages   (chunk_two_pages),
    .stopped           (stopped),
    .fault_stop        (fault_stop),
    .release_a_valid   (release_a_valid),
    .release_a_ctx     (release_a_ctx),
    .release_b_valid   (release_b_valid),
    .release_b_ctx     (release_b_ctx),
    .queue_push        (queue_push),
    .queue_kind        (queue_kind),
    .queue_ctx         (queue_ctx),
    .queue_first       (queue_first),
    .queue_last        (queue_last),
    .queue_src_line    (queue_src_line),
    .queue_page_b      (queue_page_b),
    .queue_lines_a     (queue_lines_a),
    .queue_src_lines   (queue_src_lines),
    .queue_src_offset  (queue_src_offset),
    .queue_src_last    (queue_src_last),
    .queue_dst_line    (queue_dst_line),
    .queue_dst_offset  (queue_dst_offset),
    .queue_dst_last    (queue_dst_last),
    .queue_dst_lines   (queue_dst_lines),
    .queue_src_va_line (queue_src_va_line),
    .queue_status      (queue_status),
    .queue_fault_va    (queue_fault_va),
    .queue_tag         (queue_tag),
    .queue_pop         (queue_pop),
    .inval_valid       (inval_valid),
    .inval_ready       (inval_ready),
    .inval_scope       (inval_scope),
    .inval_pasid       (inval_pasid),
    .inval_vpn         (inval_vpn),
    .inval_tag         (inval_tag),
    .stale_mark        (stale_mark),
    .request_valid     (request_valid),
    .request_ready     (request_ready),
    .request_id        (request_id),
    .request_pasid     (request_pasid),
    .request_vpn       (request_vpn),
    .request_write     (request_write),
    .response_valid    (response_valid),
    .response_ready    (response_ready),
    .response_id       (response_id),
    .response_ppn      (response_ppn),
    .response_fault    (response_fault),
    .response_read     (response_read),
    .response_write    (response_write),
    .mmu_reset_seen    (mmu_reset_seen)
  );

  mmu_bridge u_mmu_bridge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .mmu_reset_seen  (mmu_reset_seen),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_id      (request_id),
    .request_pasid   (request_pasid),
    .request_vpn     (request_vpn),
    .request_write   (request_write),
    .response_valid  (response_valid),
    .response_ready  (response_ready),
    .response_id     (response_id),
    .response_ppn    (response_ppn),
    .response_fault  (response_fault),
    .response_read   (response_read),
    .response_write  (response_write),
    .mmu_clk         (mmu_clk),
    .mmu_rst_n       (mmu_side_rst_n),
    .core_reset_seen (core_reset_seen),
    .mmu_req_valid   (bridge_req_valid),
    .mmu_req_ready   (mmu_req_ready),
    .mmu_req_id      (mmu_req_id),
    .mmu_req_pasid   (mmu_req_pasid),
    .mmu_req_vpn     (mmu_req_vpn),
    .mmu_req_write   (mmu_req_write),
    .mmu_rsp_valid   (mmu_rsp_valid),
    .mmu_rsp_ready   (bridge_rsp_ready),
    .mmu_rsp_id      (mmu_rsp_id),
    .mmu_rsp_ppn     (mmu_rsp_ppn),
    .mmu_rsp_fault   (mmu_rsp_fault),
    .mmu_rsp_read    (mmu_rsp_read),
    .mmu_rsp_write   (mmu_rsp_write)
  );

  line_streamer #(
    .QUEUE_DEPTH (CHUNK_QUEUE_DEPTH)
  ) u_line_streamer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .queue_push         (queue_push),
    .queue_kind         (queue_kind),
    .queue_ctx          (queue_ctx),
    .queue_first        (queue_first),
    .queue_last         (queue_last),
    .queue_src_line     (queue_src_line),
    .queue_page_b       (queue_page_b),
    .queue_lines_a      (queue_lines_a),
    .queue_src_lines    (queue_src_lines),
    .queue_src_offset   (queue_src_offset),
    .queue_src_last     (queue_src_last),
    .queue_dst_line     (queue_dst_line),
    .queue_dst_offset   (queue_dst_offset),
    .queue_dst_last     (queue_dst_last),
    .queue_dst_lines    (queue_dst_lines),
    .queue_src_va_line  (queue_src_va_line),
    .queue_status       (queue_status),
    .queue_fault_va     (queue_fault_va),
    .queue_tag          (queue_tag),
    .queue_pop          (queue_pop),
    .alloc_ready        (alloc_ready),
    .alloc_tag          (alloc_tag),
    .alloc_valid        (alloc_valid),
    .alloc_ctx          (alloc_ctx),
    .alloc_slot         (alloc_slot),
    .alloc_rotate       (alloc_rotate),
    .alloc_first        (alloc_first),
    .alloc_last         (alloc_last),
    .under_limit        (under_limit),
    .retire_pointer     (retire_pointer),
    .line_req_valid     (streamer_req_valid),
    .line_req_ready     (line_req_ready),
    .line_req_addr      (line_req_addr),
    .line_req_tag       (line_req_tag),
    .sent_valid         (sent_valid),
    .sent_tag           (sent_tag),
    .record_valid       (record_valid),
    .record_ready       (record_ready),
    .record_kind        (record_kind),
    .record_ctx         (record_ctx),
    .record_copy_first  (record_copy_first),
    .record_copy_last   (record_copy_last),
    .record_first_slot  (record_first_slot),
    .record_src_lines   (record_src_lines),
    .record_src_offset  (record_src_offset),
    .record_dst_offset  (record_dst_offset),
    .record_dst_last    (record_dst_last),
    .record_dst_lines   (record_dst_lines),
    .record_dst_line    (record_dst_line),
    .record_rotate      (record_rotate),
    .record_src_va_line (record_src_va_line),
    .record_status      (record_status),
    .record_fault_va    (record_fault_va),
    .record_tag         (record_tag)
  );

  line_tracker #(
    .DEPTH (TRACKER_DEPTH)
  ) u_line_tracker (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .alloc_ready    (alloc_ready),
    .alloc_tag      (alloc_tag),
    .alloc_valid    (alloc_valid),
    .alloc_ctx      (alloc_ctx),
    .alloc_slot     (alloc_slot),
    .alloc_rotate   (alloc_rotate),
    .alloc_first    (alloc_first),
    .alloc_last     (alloc_last),
    .lookup_valid   (lookup_valid),
    .lookup_tag     (lookup_tag),
    .lookup_hit     (lookup_hit),
    .lookup_slot    (lookup_slot),
    .lookup_rotate  (lookup_rotate),
    .lookup_first   (lookup_first),
    .lookup_last    (lookup_last),
    .free_valid     (free_valid),
    .free_tag       (free_tag),
    .sent_valid     (sent_valid),
    .sent_tag       (sent_tag),
    .inflight_limit (inflight_limit),
    .under_limit    (under_limit)
  );

  read_datapath u_read_datapath (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .line_rd_valid        (line_rd_valid),
    .line_rd_ready        (datapath_rd_ready),
    .line_rd_tag          (line_rd_tag),
    .line_rd_data         (line_rd_data),
    .lookup_valid         (lookup_valid),
    .lookup_tag           (lookup_tag),
    .lookup_hit           (lookup_hit),
    .lookup_slot          (lookup_slot),
    .lookup_rotate        (lookup_rotate),
    .lookup_first         (lookup_first),
    .lookup_last          (lookup_last),
    .free_valid           (free_valid),
    .free_tag             (free_tag),
    .staging_write_valid  (staging_write_valid),
    .staging_write_slot   (staging_write_slot),
    .staging_write_data   (staging_write_data),
    .staging_write_ue     (staging_write_ue),
    .staging_write_ue_pos (staging_write_ue_pos)
  );

  staging_buffer u_staging_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .write_valid    (staging_write_valid),
    .write_slot     (staging_write_slot),
    .write_data     (staging_write_data),
    .write_ue       (staging_write_ue),
    .write_ue_pos   (staging_write_ue_pos),
    .retire         (staging_retire),
    .head_valid     (staging_head_valid),
    .retire_pointer (retire_pointer),
    .read_data      (staging_read_data),
    .read_ue        (staging_read_ue),
    .read_ue_pos    (staging_read_ue_pos)
  );

  write_datapath #(
    .CHUNK_FIFO_DEPTH (CHUNK_FIFO_DEPTH)
  ) u_write_datapath (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .chunk_valid         (record_valid),
    .chunk_ready         (record_ready),
    .chunk_kind          (record_kind),
    .chunk_ctx           (record_ctx),
    .chunk_copy_first    (record_copy_first),
    .chunk_copy_last     (record_copy_last),
    .chunk_first_slot    (record_first_slot),
    .chunk_src_lines     (record_src_lines),
    .chunk_src_offset    (record_src_offset),
    .chunk_dst_offset    (record_dst_offset),
    .chunk_dst_last      (record_dst_last),
    .chunk_dst_lines     (record_dst_lines),
    .chunk_dst_line      (record_dst_line),
    .chunk_rotate        (record_rotate),
    .chunk_src_va_line   (record_src_va_line),
    .chunk_status        (record_status),
    .chunk_fault_va      (record_fault_va),
    .chunk_tag           (record_tag),
    .staging_retire      (staging_retire),
    .staging_head_valid  (staging_head_valid),
    .retire_pointer      (retire_pointer),
    .staging_read_data   (staging_read_data),
    .staging_read_ue     (staging_read_ue),
    .staging_read_ue_pos (staging_read_ue_pos),
    .line_wr_valid       (datapath_wr_valid),
    .line_wr_ready       (line_wr_ready),
    .line_wr_addr        (line_wr_addr),
    .line_wr_data        (line_wr_data),
    .line_wr_be          (line_wr_be),
    .event_valid         (event_valid),
    .event_ctx           (event_ctx),
    .event_bytes         (event_bytes),
    .event_chunk_done    (event_chunk_done),
    .event_copy_done     (event_copy_done),
    .event_abort         (event_abort),
    .event_status        (event_status),
    .event_va            (event_va),
    .event_inval         (event_inval),
    .event_tag           (event_tag)
  );

  completion_reporter u_completion_reporter (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .load_done        (load_done),
    .load_done_ctx    (load_done_ctx),
    .chunk_push       (queue_push),
    .chunk_push_kind  (queue_kind),
    .chunk_push_ctx   (queue_ctx),
    .pending          (pending),
    .event_valid      (event_valid),
    .event_ctx        (event_ctx),
    .event_bytes      (event_bytes),
    .event_chunk_done (event_chunk_done),
    .event_copy_done  (event_copy_done),
    .event_abort      (event_abort),
    .event_status     (event_status),
    .event_va         (event_va),
    .event_inval      (event_inval),
    .event_tag        (event_tag),
    .abort_stop_valid (abort_stop_valid),
    .abort_stop_ctx   (abort_stop_ctx),
    .reject_valid     (reject_valid),
    .reject_ready     (reject_ready),
    .reject_tag       (reject_tag),
    .inval_start      (inval_valid && inval_ready),
    .inval_credit     (inval_credit),
    .note_valid       (note_valid),
    .note_ready       (note_ready),
    .note_ctx         (note_ctx),
    .note_status      (note_status),
    .note_va          (note_va),
    .hold_grant       (hold_grant),
    .tag_read_valid   (tag_read_valid),
    .tag_read_ctx     (tag_read_ctx),
    .read_src         (read_src),
    .read_status      (read_dst[1:0]),
    .read_tag         (read_tag),
    .cpl_valid        (reporter_cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_data         (cpl_data),
    .release_valid    (release_valid),
    .release_ctx      (release_ctx)
  );

