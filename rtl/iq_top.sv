// Top of the issue scheduler around its eight slices.
module iq_top
  import iq_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          clk_fabric,
  input  logic                          rst_core_n,
  input  logic                          rst_fabric_n,
  input  logic                          scan_mode,
  input  logic                          scan_en,
  input  logic [7:0]                    scan_in,
  output logic [7:0]                    scan_out,
  output logic                          scan_phase,

  input  logic [LANES-1:0]              disp_valid,
  input  logic [LANES*CLASS_W-1:0]      disp_class,
  input  logic [LANES-1:0]              disp_dst_valid,
  input  logic [LANES*TAG_W-1:0]        disp_dst,
  input  logic [LANES*TAG_W-1:0]        disp_src0,
  input  logic [LANES*TAG_W-1:0]        disp_src1,
  input  logic [LANES-1:0]              disp_src0_ready,
  input  logic [LANES-1:0]              disp_src1_ready,
  input  logic [LANES*PAYLOAD_W-1:0]    disp_payload,
  output logic [7:0]                    disp_credit_alu,
  output logic [7:0]                    disp_credit_load,
  output logic [7:0]                    disp_credit_store,
  output logic [7:0]                    disp_credit_complex,
  output logic [SLICES-1:0]             disp_done_valid,
  output logic [SLICES*TAG_W-1:0]       disp_done_tag,

  output logic [SLICES-1:0]             iss_valid,
  output logic [SLICES*CLASS_W-1:0]     iss_class,
  output logic [SLICES-1:0]             iss_dst_valid,
  output logic [SLICES*TAG_W-1:0]       iss_dst,
  output logic [SLICES*TAG_W-1:0]       iss_src0,
  output logic [SLICES*TAG_W-1:0]       iss_src1,
  output logic [SLICES*PAYLOAD_W-1:0]   iss_payload,
  output logic [SLICES*SLOTS-1:0]       iss_vec,
  output logic [2*SLOT_W-1:0]           iss_slot,

  input  logic [1:0]                    ld_valid,
  input  logic [1:0]                    ld_hit,
  input  logic [2*MISSID_W-1:0]         ld_miss_id,
  input  logic                          ld_fill_valid,
  input  logic [MISSID_W-1:0]           ld_fill_id,

  input  logic                          ahb_hsel,
  input  logic [11:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp,
  output logic [31:0]                   ahb_hrdata
);

  // CLOCKS AND RESETS
  logic [SLICES-1:0] slice_clk;
  logic [SLICES-1:0] slice_rst_n;
  logic              core_clk;
  logic              fabric_clk;
  logic              core_reset;
  logic              core_reset_next;
  logic              fabric_reset;
  logic              core_reset_seen;
  logic              fabric_reset_seen;
  logic              core_crossing_hold;
  logic              scan_enable;

  iq_top_test u_test (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .slice_clk(slice_clk),
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .scan_phase(scan_phase),
    .scan_enable(scan_enable),
    .slice_rst_n(slice_rst_n),
    .core_reset(core_reset),
    .core_reset_next(core_reset_next),
    .fabric_reset(fabric_reset),
    .core_reset_seen(core_reset_seen),
    .fabric_reset_seen(fabric_reset_seen),
    .core_crossing_hold(core_crossing_hold)
  );

  // SLICE SIGNALS
  logic [SLICES*LANES-1:0]            dsp_valid;
  logic [LANES*CLASS_W-1:0]           dsp_class;
  logic [LANES-1:0]                   dsp_dst_valid;
  logic [LANES*TAG_W-1:0]             dsp_dst;
  logic [LANES*LAT_W-1:0]             dsp_lat;
  logic [LANES*TAG_W-1:0]             dsp_src0;
  logic [LANES*TAG_W-1:0]             dsp_src1;
  logic [LANES-1:0]                   dsp_src0_ready;
  logic [LANES-1:0]                   dsp_src1_ready;
  logic [LANES*PAYLOAD_W-1:0]         dsp_payload;

  logic [SLICES-1:0]                  bc_out_valid;
  logic [SLICES*TAG_W-1:0]            bc_out_tag;
  logic [SLICES*LAT_W-1:0]            bc_out_lat;
  logic [SLICES*SLOTS-1:0]            bc_out_vec;
  logic [SLICES*REMOTES-1:0]          bc_in_valid;
  logic [SLICES*REMOTES*TAG_W-1:0]    bc_in_tag;
  logic [SLICES*REMOTES*LAT_W-1:0]    bc_in_lat;
  logic [SLICES*REMOTES*SLOTS-1:0]    bc_in_vec;
  logic [SLICES-1:0]                  done_out_valid;
  logic [SLICES-1:0]                  done_out_dst_valid;
  logic [SLICES*TAG_W-1:0]            done_out_tag;
  logic [SLICES-1:0]                  done_valid;
  logic [SLICES-1:0]                  done_wake;
  logic [SLICES*TAG_W-1:0]            done_tag;

  logic [SLOTS-1:0]                   ver_hit;
  logic [SLOTS-1:0]                   ver_miss;
  logic [2*MISSID_W-1:0]              ver_miss_id;
  logic [1:0]                         ver_filled;
  logic                               fill_valid;
  logic [MISSID_W-1:0]                fill_id;

  logic [SLICES-1:0]                  slice_iss_valid;
  logic [SLICES*CLASS_W-1:0]          slice_iss_class;
  logic [SLICES-1:0]                  slice_iss_dst_valid;
  logic [SLICES*TAG_W-1:0]            slice_iss_dst;
  logic [SLICES*TAG_W-1:0]            slice_iss_src0;
  logic [SLICES*TAG_W-1:0]            slice_iss_src1;
  logic [SLICES*PAYLOAD_W-1:0]        slice_iss_payload;
  logic [SLICES*SLOTS-1:0]            slice_iss_vec;
  logic [2*SLOT_W-1:0]                load_iss_slot;
  logic [6*SLOT_W-1:0]                iss_slot_unused;   // only load slices have slots
  logic [SLICES*6-1:0]                occ_used;
  logic [SLICES*6-1:0]                occ_poison;

  // DISPATCH AND CREDITS
  logic [8*LAT_W-1:0] latency_table;

  iq_top_dispatch u_dispatch (
    .clk(core_clk),
    .reset(core_reset),
    .disp_valid(disp_valid),
    .disp_class(disp_class),
    .disp_dst_valid(disp_dst_valid),
    .disp_dst(disp_dst),
    .disp_src0(disp_src0),
    .disp_src1(disp_src1),
    .disp_src0_ready(disp_src0_ready),
    .disp_src1_ready(disp_src1_ready),
    .disp_payload(disp_payload),
    .latency_table(latency_table),
    .done_valid(done_valid),
    .done_wake(done_wake),
    .done_tag(done_tag),
    .dsp_valid(dsp_valid),
    .dsp_class(dsp_class),
    .dsp_dst_valid(dsp_dst_valid),
    .dsp_dst(dsp_dst),
    .dsp_lat(dsp_lat),
    .dsp_src0(dsp_src0),
    .dsp_src1(dsp_src1),
    .dsp_src0_ready(dsp_src0_ready),
    .dsp_src1_ready(dsp_src1_ready),
    .dsp_payload(dsp_payload)
  );

  iq_top_credit u_credit (
    .clk(core_clk),
    .reset(core_reset),
    .reset_next(core_reset_next),
    .done_out_valid(done_out_valid),
    .disp_credit_alu(disp_credit_alu),
    .disp_credit_load(disp_credit_load),
    .disp_credit_store(disp_credit_store),
    .disp_credit_complex(disp_credit_complex)
  );

  // RELAY
  iq_top_relay u_relay (
    .clk(core_clk),
    .reset(core_reset),
    .bc_out_valid(bc_out_valid),
    .bc_out_tag(bc_out_tag),
    .bc_out_lat(bc_out_lat),
    .bc_out_vec(bc_out_vec),
    .done_out_valid(done_out_valid),
    .done_out_dst_valid(done_out_dst_valid),
    .done_out_tag(done_out_tag),
    .ver_hit(ver_hit),
    .ver_miss(ver_miss),
    .bc_in_valid(bc_in_valid),
    .bc_in_tag(bc_in_tag),
    .bc_in_lat(bc_in_lat),
    .bc_in_vec(bc_in_vec),
    .done_valid(done_valid),
    .done_wake(done_wake),
    .done_tag(done_tag)
  );

  assign disp_done_valid = done_wake;
  assign disp_done_tag = done_tag;

  // ISSUE
  iq_top_issue u_issue (
    .clk(core_clk),
    .reset(core_reset),
    .slice_iss_valid(slice_iss_valid),
    .slice_iss_class(slice_iss_class),
    .slice_iss_dst_valid(slice_iss_dst_valid),
    .slice_iss_dst(slice_iss_dst),
    .slice_iss_src0(slice_iss_src0),
    .slice_iss_src1(slice_iss_src1),
    .slice_iss_payload(slice_iss_payload),
    .slice_iss_vec(slice_iss_vec),
    .slice_iss_slot(load_iss_slot),
    .iss_valid(iss_valid),
    .iss_class(iss_class),
    .iss_dst_valid(iss_dst_valid),
    .iss_dst(iss_dst),
    .iss_src0(iss_src0),
    .iss_src1(iss_src1),
    .iss_payload(iss_payload),
    .iss_vec(iss_vec),
    .iss_slot(iss_slot)
  );

  // LOAD VERDICTS
  logic [1:0] miss_event;
  logic       fill_event;

  iq_top_load u_load (
    .clk(core_clk),
    .reset(core_reset),
    .ld_valid(ld_valid),
    .ld_hit(ld_hit),
    .ld_miss_id(ld_miss_id),
    .ld_fill_valid(ld_fill_valid),
    .ld_fill_id(ld_fill_id),
    .issued_valid(iss_valid[5:4]),
    .slice_iss_slot(load_iss_slot),
    .ver_hit(ver_hit),
    .ver_miss(ver_miss),
    .ver_miss_id(ver_miss_id),
    .ver_filled(ver_filled),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .miss_event(miss_event),
    .fill_event(fill_event)
  );

  // REGISTERS
  logic        request;
  logic        request_write;
  logic [3:0]  request_index;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] acknowledge_rdata;

  iq_top_ahb u_ahb (
    .clk(fabric_clk),
    .reset(fabric_reset),
    .core_reset_seen(core_reset_seen),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .test_enable(scan_enable),
    .request(request),
    .request_write(request_write),
    .request_index(request_index),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .acknowledge_rdata(acknowledge_rdata)
  );

  iq_top_regs u_regs (
    .clk(core_clk),
    .reset(core_reset),
    .fabric_reset_seen(fabric_reset_seen),
    .crossing_hold(core_crossing_hold),
    .test_enable(scan_enable),
    .request(request),
    .request_write(request_write),
    .request_index(request_index),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .acknowledge_rdata(acknowledge_rdata),
    .latency_table(latency_table),
    .pick_valid(iss_valid),
    .done_valid(done_valid),
    .miss_event(miss_event),
    .fill_event(fill_event),
    .occ_used(occ_used),
    .occ_poison(occ_poison)
  );

  // SCAN CHAINS
  // Chain j runs through slices 0, 4, 1, 5, 2, 6, 3, 7. A lockup latch on the
  // launching slice's clock sits at each step to the next shift phase. The
  // top's own segment is stitched in front of slice 0 at layout.
  logic [7:0] chain_in  [SLICES];
  logic [7:0] chain_out [SLICES];

  assign chain_in[0] = scan_in;
  assign chain_in[4] = chain_out[0];
  assign chain_in[5] = chain_out[1];
  assign chain_in[6] = chain_out[2];
  assign chain_in[7] = chain_out[3];
  assign scan_out = chain_out[7];

  for (genvar j = 0; j < 8; j++) begin : g_chain
    iq_lockup u_lockup_phase1 (
      .clk(slice_clk[4]),
      .data_in(chain_out[4][j]),
      .data_out(chain_in[1][j])
    );

    iq_lockup u_lockup_phase2 (
      .clk(slice_clk[5]),
      .data_in(chain_out[5][j]),
      .data_out(chain_in[2][j])
    );

    iq_lockup u_lockup_phase3 (
      .clk(slice_clk[6]),
      .data_in(chain_out[6][j]),
      .data_out(chain_in[3][j])
    );
  end

  // SLICES
  iq_slice u_slice0 (
    .clk(slice_clk[0]),
    .rst_n(slice_rst_n[0]),
    .dsp_valid(dsp_valid[0*LANES +: LANES]),
    .dsp_class(dsp_class),
    .dsp_dst_valid(dsp_dst_valid),
    .dsp_dst(dsp_dst),
    .dsp_lat(dsp_lat),
    .dsp_src0(dsp_src0),
    .dsp_src1(dsp_src1),
    .dsp_src0_ready(dsp_src0_ready),
    .dsp_src1_ready(dsp_src1_ready),
    .dsp_payload(dsp_payload),
    .bc_out_valid(bc_out_valid[0]),
    .bc_out_tag(bc_out_tag[0*TAG_W +: TAG_W]),
    .bc_out_lat(bc_out_lat[0*LAT_W +: LAT_W]),
    .bc_out_vec(bc_out_vec[0*SLOTS +: SLOTS]),
    .bc_in_valid(bc_in_valid[0*REMOTES +: REMOTES]),
    .bc_in_tag(bc_in_tag[0*REMOTES*TAG_W +: REMOTES*TAG_W]),
    .bc_in_lat(bc_in_lat[0*REMOTES*LAT_W +: REMOTES*LAT_W]),
    .bc_in_vec(bc_in_vec[0*REMOTES*SLOTS +: REMOTES*SLOTS]),
    .done_out_valid(done_out_valid[0]),
    .done_out_dst_valid(done_out_dst_valid[0]),
    .done_out_tag(done_out_tag[0*TAG_W +: TAG_W]),
    .done_in_valid(done_wake),
    .done_in_tag(done_tag),
    .ver_hit(ver_hit),
    .ver_miss(ver_miss),
    .ver_miss_id(ver_miss_id),
    .ver_filled(ver_filled),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .iss_valid(slice_iss_valid[0]),
    .iss_class(slice_iss_class[0*CLASS_W +: CLASS_W]),
    .iss_dst_valid(slice_iss_dst_valid[0]),
    .iss_dst(slice_iss_dst[0*TAG_W +: TAG_W]),
    .iss_src0(slice_iss_src0[0*TAG_W +: TAG_W]),
    .iss_src1(slice_iss_src1[0*TAG_W +: TAG_W]),
    .iss_payload(slice_iss_payload[0*PAYLOAD_W +: PAYLOAD_W]),
    .iss_vec(slice_iss_vec[0*SLOTS +: SLOTS]),
    .iss_slot(iss_slot_unused[0*SLOT_W +: SLOT_W]),
    .occ_used(occ_used[0*6 +: 6]),
    .occ_poison(occ_poison[0*6 +: 6]),
    .cfg_load_port(1'b0),
    .scan_en(scan_enable),
    .scan_in(chain_in[0]),
    .scan_out(chain_out[0])
  );

  iq_slice u_slice1 (
    .clk(slice_clk[1]),
    .rst_n(slice_rst_n[1]),
    .dsp_valid(dsp_valid[1*LANES +: LANES]),
    .dsp_class(dsp_class),
    .dsp_dst_valid(dsp_dst_valid),
    .dsp_dst(dsp_dst),
    .dsp_lat(dsp_lat),
    .dsp_src0(dsp_src0),
    .dsp_src1(dsp_src1),
    .dsp_src0_ready(dsp_src0_ready),
    .dsp_src1_ready(dsp_src1_ready),
    .dsp_payload(dsp_payload),
    .bc_out_valid(bc_out_valid[1]),
    .bc_out_tag(bc_out_tag[1*TAG_W +: TAG_W]),
    .bc_out_lat(bc_out_lat[1*LAT_W +: LAT_W]),
    .bc_out_vec(bc_out_vec[1*SLOTS +: SLOTS]),
    .bc_in_valid(bc_in_valid[1*REMOTES +: REMOTES]),
    .bc_in_tag(bc_in_tag[1*REMOTES*TAG_W +: REMOTES*TAG_W]),
    .bc_in_lat(bc_in_lat[1*REMOTES*LAT_W +: REMOTES*LAT_W]),
    .bc_in_vec(bc_in_vec[1*REMOTES*SLOTS +: REMOTES*SLOTS]),
    .done_out_valid(done_out_valid[1]),
    .done_out_dst_valid(done_out_dst_valid[1]),
    .done_out_tag(done_out_tag[1*TAG_W +: TAG_W]),
    .done_in_valid(done_wake),
    .done_in_tag(done_tag),
    .ver_hit(ver_hit),
    .ver_miss(ver_miss),
    .ver_miss_id(ver_miss_id),
    .ver_filled(ver_filled),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .iss_valid(slice_iss_valid[1]),
    .iss_class(slice_iss_class[1*CLASS_W +: CLASS_W]),
    .iss_dst_valid(slice_iss_dst_valid[1]),
    .iss_dst(slice_iss_dst[1*TAG_W +: TAG_W]),
    .iss_src0(slice_iss_src0[1*TAG_W +: TAG_W]),
    .iss_src1(slice_iss_src1[1*TAG_W +: TAG_W]),
    .iss_payload(slice_iss_payload[1*PAYLOAD_W +: PAYLOAD_W]),
    .iss_vec(slice_iss_vec[1*SLOTS +: SLOTS]),
    .iss_slot(iss_slot_unused[1*SLOT_W +: SLOT_W]),
    .occ_used(occ_used[1*6 +: 6]),
    .occ_poison(occ_poison[1*6 +: 6]),
    .cfg_load_port(1'b0),
    .scan_en(scan_enable),
    .scan_in(chain_in[1]),
    .scan_out(chain_out[1])
  );

  iq_slice u_slice2 (
    .clk(slice_clk[2]),
    .rst_n(slice_rst_n[2]),
    .dsp_valid(dsp_valid[2*LANES +: LANES]),
    .dsp_class(dsp_class),
    .dsp_dst_valid(dsp_dst_valid),
    .dsp_dst(dsp_dst),
    .dsp_lat(dsp_lat),
    .dsp_src0(dsp_src0),
    .dsp_src1(dsp_src1),
    .dsp_src0_ready(dsp_src0_ready),
    .dsp_src1_ready(dsp_src1_ready),
    .dsp_payload(dsp_payload),
    .bc_out_valid(bc_out_valid[2]),
    .bc_out_tag(bc_out_tag[2*TAG_W +: TAG_W]),
    .bc_out_lat(bc_out_lat[2*LAT_W +: LAT_W]),
    .bc_out_vec(bc_out_vec[2*SLOTS +: SLOTS]),
    .bc_in_valid(bc_in_valid[2*REMOTES +: REMOTES]),
    .bc_in_tag(bc_in_tag[2*REMOTES*TAG_W +: REMOTES*TAG_W]),
    .bc_in_lat(bc_in_lat[2*REMOTES*LAT_W +: REMOTES*LAT_W]),
    .bc_in_vec(bc_in_vec[2*REMOTES*SLOTS +: REMOTES*SLOTS]),
    .done_out_valid(done_out_valid[2]),
    .done_out_dst_valid(done_out_dst_valid[2]),
    .done_out_tag(done_out_tag[2*TAG_W +: TAG_W]),
    .done_in_valid(done_wake),
    .done_in_tag(done_tag),
    .ver_hit(ver_hit),
    .ver_miss(ver_miss),
    .ver_miss_id(ver_miss_id),
    .ver_filled(ver_filled),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .iss_valid(slice_iss_valid[2]),
    .iss_class(slice_iss_class[2*CLASS_W +: CLASS_W]),
    .iss_dst_valid(slice_iss_dst_valid[2]),
    .iss_dst(slice_iss_dst[2*TAG_W +: TAG_W]),
    .iss_src0(slice_iss_src0[2*TAG_W +: TAG_W]),
    .iss_src1(slice_iss_src1[2*TAG_W +: TAG_W]),
    .iss_payload(slice_iss_payload[2*PAYLOAD_W +: PAYLOAD_W]),
    .iss_vec(slice_iss_vec[2*SLOTS +: SLOTS]),
    .iss_slot(iss_slot_unused[2*SLOT_W +: SLOT_W]),
    .occ_used(occ_used[2*6 +: 6]),
    .occ_poison(occ_poison[2*6 +: 6]),
    .cfg_load_port(1'b0),
    .scan_en(scan_enable),
    .scan_in(chain_in[2]),
    .scan_out(chain_out[2])
  );

  iq_slice u_slice3 (
    .clk(slice_clk[3]),
    .rst_n(slice_rst_n[3]),
    .dsp_valid(dsp_valid[3*LANES +: LANES]),
    .dsp_class(dsp_class),
    .dsp_dst_valid(dsp_dst_valid),
    .dsp_dst(dsp_dst),
    .dsp_lat(dsp_lat),
    .dsp_src0(dsp_src0),
    .dsp_src1(dsp_src1),
    .dsp_src0_ready(dsp_src0_ready),
    .dsp_src1_ready(dsp_src1_ready),
    .dsp_payload(dsp_payload),
    .bc_out_valid(bc_out_valid[3]),
    .bc_out_tag(bc_out_tag[3*TAG_W +: TAG_W]),
    .bc_out_lat(bc_out_lat[3*LAT_W +: LAT_W]),
    .bc_out_vec(bc_out_vec[3*SLOTS +: SLOTS]),
    .bc_in_valid(bc_in_valid[3*REMOTES +: REMOTES]),
    .bc_in_tag(bc_in_tag[3*REMOTES*TAG_W +: REMOTES*TAG_W]),
    .bc_in_lat(bc_in_lat[3*REMOTES*LAT_W +: REMOTES*LAT_W]),
    .bc_in_vec(bc_in_vec[3*REMOTES*SLOTS +: REMOTES*SLOTS]),
    .done_out_valid(done_out_valid[3]),
    .done_out_dst_valid(done_out_dst_valid[3]),
    .done_out_tag(done_out_tag[3*TAG_W +: TAG_W]),
    .done_in_valid(done_wake),
    .done_in_tag(done_tag),
    .ver_hit(ver_hit),
    .ver_miss(ver_miss),
    .ver_miss_id(ver_miss_id),
    .ver_filled(ver_filled),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .iss_valid(slice_iss_valid[3]),
    .iss_class(slice_iss_class[3*CLASS_W +: CLASS_W]),
    .iss_dst_valid(slice_iss_dst_valid[3]),
    .iss_dst(slice_iss_dst[3*TAG_W +: TAG_W]),
    .iss_src0(slice_iss_src0[3*TAG_W +: TAG_W]),
    .iss_src1(slice_iss_src1[3*TAG_W +: TAG_W]),
    .iss_payload(slice_iss_payload[3*PAYLOAD_W +: PAYLOAD_W]),
    .iss_vec(slice_iss_vec[3*SLOTS +: SLOTS]),
    .iss_slot(iss_slot_unused[3*SLOT_W +: SLOT_W]),
    .occ_used(occ_used[3*6 +: 6]),
    .occ_poison(occ_poison[3*6 +: 6]),
    .cfg_load_port(1'b0),
    .scan_en(scan_enable),
    .scan_in(chain_in[3]),
    .scan_out(chain_out[3])
  );

  iq_slice u_slice4 (
    .clk(slice_clk[4]),
    .rst_n(slice_rst_n[4]),
    .dsp_valid(dsp_valid[4*LANES +: LANES]),
    .dsp_class(dsp_class),
    .dsp_dst_valid(dsp_dst_valid),
    .dsp_dst(dsp_dst),
    .dsp_lat(dsp_lat),
    .dsp_src0(dsp_src0),
    .dsp_src1(dsp_src1),
    .dsp_src0_ready(dsp_src0_ready),
    .dsp_src1_ready(dsp_src1_ready),
    .dsp_payload(dsp_payload),
    .bc_out_valid(bc_out_valid[4]),
    .bc_out_tag(bc_out_tag[4*TAG_W +: TAG_W]),
    .bc_out_lat(bc_out_lat[4*LAT_W +: LAT_W]),
    .bc_out_vec(bc_out_vec[4*SLOTS +: SLOTS]),
    .bc_in_valid(bc_in_valid[4*REMOTES +: REMOTES]),
    .bc_in_tag(bc_in_tag[4*REMOTES*TAG_W +: REMOTES*TAG_W]),
    .bc_in_lat(bc_in_lat[4*REMOTES*LAT_W +: REMOTES*LAT_W]),
    .bc_in_vec(bc_in_vec[4*REMOTES*SLOTS +: REMOTES*SLOTS]),
    .done_out_valid(done_out_valid[4]),
    .done_out_dst_valid(done_out_dst_valid[4]),
    .done_out_tag(done_out_tag[4*TAG_W +: TAG_W]),
    .done_in_valid(done_wake),
    .done_in_tag(done_tag),
    .ver_hit(ver_hit),
    .ver_miss(ver_miss),
    .ver_miss_id(ver_miss_id),
    .ver_filled(ver_filled),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .iss_valid(slice_iss_valid[4]),
    .iss_class(slice_iss_class[4*CLASS_W +: CLASS_W]),
    .iss_dst_valid(slice_iss_dst_valid[4]),
    .iss_dst(slice_iss_dst[4*TAG_W +: TAG_W]),
    .iss_src0(slice_iss_src0[4*TAG_W +: TAG_W]),
    .iss_src1(slice_iss_src1[4*TAG_W +: TAG_W]),
    .iss_payload(slice_iss_payload[4*PAYLOAD_W +: PAYLOAD_W]),
    .iss_vec(slice_iss_vec[4*SLOTS +: SLOTS]),
    .iss_slot(load_iss_slot[0*SLOT_W +: SLOT_W]),
    .occ_used(occ_used[4*6 +: 6]),
    .occ_poison(occ_poison[4*6 +: 6]),
    .cfg_load_port(1'b0),
    .scan_en(scan_enable),
    .scan_in(chain_in[4]),
    .scan_out(chain_out[4])
  );

  iq_slice u_slice5 (
    .clk(slice_clk[5]),
    .rst_n(slice_rst_n[5]),
    .dsp_valid(dsp_valid[5*LANES +: LANES]),
    .dsp_class(dsp_class),
    .dsp_dst_valid(dsp_dst_valid),
    .dsp_dst(dsp_dst),
    .dsp_lat(dsp_lat),
    .dsp_src0(dsp_src0),
    .dsp_src1(dsp_src1),
    .dsp_src0_ready(dsp_src0_ready),
    .dsp_src1_ready(dsp_src1_ready),
    .dsp_payload(dsp_payload),
    .bc_out_valid(bc_out_valid[5]),
    .bc_out_tag(bc_out_tag[5*TAG_W +: TAG_W]),
    .bc_out_lat(bc_out_lat[5*LAT_W +: LAT_W]),
    .bc_out_vec(bc_out_vec[5*SLOTS +: SLOTS]),
    .bc_in_valid(bc_in_valid[5*REMOTES +: REMOTES]),
    .bc_in_tag(bc_in_tag[5*REMOTES*TAG_W +: REMOTES*TAG_W]),
    .bc_in_lat(bc_in_lat[5*REMOTES*LAT_W +: REMOTES*LAT_W]),
    .bc_in_vec(bc_in_vec[5*REMOTES*SLOTS +: REMOTES*SLOTS]),
    .done_out_valid(done_out_valid[5]),
    .done_out_dst_valid(done_out_dst_valid[5]),
    .done_out_tag(done_out_tag[5*TAG_W +: TAG_W]),
    .done_in_valid(done_wake),
    .done_in_tag(done_tag),
    .ver_hit(ver_hit),
    .ver_miss(ver_miss),
    .ver_miss_id(ver_miss_id),
    .ver_filled(ver_filled),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .iss_valid(slice_iss_valid[5]),
    .iss_class(slice_iss_class[5*CLASS_W +: CLASS_W]),
    .iss_dst_valid(slice_iss_dst_valid[5]),
    .iss_dst(slice_iss_dst[5*TAG_W +: TAG_W]),
    .iss_src0(slice_iss_src0[5*TAG_W +: TAG_W]),
    .iss_src1(slice_iss_src1[5*TAG_W +: TAG_W]),
    .iss_payload(slice_iss_payload[5*PAYLOAD_W +: PAYLOAD_W]),
    .iss_vec(slice_iss_vec[5*SLOTS +: SLOTS]),
    .iss_slot(load_iss_slot[1*SLOT_W +: SLOT_W]),
    .occ_used(occ_used[5*6 +: 6]),
    .occ_poison(occ_poison[5*6 +: 6]),
    .cfg_load_port(1'b1),
    .scan_en(scan_enable),
    .scan_in(chain_in[5]),
    .scan_out(chain_out[5])
  );

  iq_slice u_slice6 (
    .clk(slice_clk[6]),
    .rst_n(slice_rst_n[6]),
    .dsp_valid(dsp_valid[6*LANES +: LANES]),
    .dsp_class(dsp_class),
    .dsp_dst_valid(dsp_dst_valid),
    .dsp_dst(dsp_dst),
    .dsp_lat(dsp_lat),
    .dsp_src0(dsp_src0),
    .dsp_src1(dsp_src1),
    .dsp_src0_ready(dsp_src0_ready),
    .dsp_src1_ready(dsp_src1_ready),
    .dsp_payload(dsp_payload),
    .bc_out_valid(bc_out_valid[6]),
    .bc_out_tag(bc_out_tag[6*TAG_W +: TAG_W]),
    .bc_out_lat(bc_out_lat[6*LAT_W +: LAT_W]),
    .bc_out_vec(bc_out_vec[6*SLOTS +: SLOTS]),
    .bc_in_valid(bc_in_valid[6*REMOTES +: REMOTES]),
    .bc_in_tag(bc_in_tag[6*REMOTES*TAG_W +: REMOTES*TAG_W]),
    .bc_in_lat(bc_in_lat[6*REMOTES*LAT_W +: REMOTES*LAT_W]),
    .bc_in_vec(bc_in_vec[6*REMOTES*SLOTS +: REMOTES*SLOTS]),
    .done_out_valid(done_out_valid[6]),
    .done_out_dst_valid(done_out_dst_valid[6]),
    .done_out_tag(done_out_tag[6*TAG_W +: TAG_W]),
    .done_in_valid(done_wake),
    .done_in_tag(done_tag),
    .ver_hit(ver_hit),
    .ver_miss(ver_miss),
    .ver_miss_id(ver_miss_id),
    .ver_filled(ver_filled),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .iss_valid(slice_iss_valid[6]),
    .iss_class(slice_iss_class[6*CLASS_W +: CLASS_W]),
    .iss_dst_valid(slice_iss_dst_valid[6]),
    .iss_dst(slice_iss_dst[6*TAG_W +: TAG_W]),
    .iss_src0(slice_iss_src0[6*TAG_W +: TAG_W]),
    .iss_src1(slice_iss_src1[6*TAG_W +: TAG_W]),
    .iss_payload(slice_iss_payload[6*PAYLOAD_W +: PAYLOAD_W]),
    .iss_vec(slice_iss_vec[6*SLOTS +: SLOTS]),
    .iss_slot(iss_slot_unused[4*SLOT_W +: SLOT_W]),
    .occ_used(occ_used[6*6 +: 6]),
    .occ_poison(occ_poison[6*6 +: 6]),
    .cfg_load_port(1'b0),
    .scan_en(scan_enable),
    .scan_in(chain_in[6]),
    .scan_out(chain_out[6])
  );

  iq_slice u_slice7 (
    .clk(slice_clk[7]),
    .rst_n(slice_rst_n[7]),
    .dsp_valid(dsp_valid[7*LANES +: LANES]),
    .dsp_class(dsp_class),
    .dsp_dst_valid(dsp_dst_valid),
    .dsp_dst(dsp_dst),
    .dsp_lat(dsp_lat),
    .dsp_src0(dsp_src0),
    .dsp_src1(dsp_src1),
    .dsp_src0_ready(dsp_src0_ready),
    .dsp_src1_ready(dsp_src1_ready),
    .dsp_payload(dsp_payload),
    .bc_out_valid(bc_out_valid[7]),
    .bc_out_tag(bc_out_tag[7*TAG_W +: TAG_W]),
    .bc_out_lat(bc_out_lat[7*LAT_W +: LAT_W]),
    .bc_out_vec(bc_out_vec[7*SLOTS +: SLOTS]),
    .bc_in_valid(bc_in_valid[7*REMOTES +: REMOTES]),
    .bc_in_tag(bc_in_tag[7*REMOTES*TAG_W +: REMOTES*TAG_W]),
    .bc_in_lat(bc_in_lat[7*REMOTES*LAT_W +: REMOTES*LAT_W]),
    .bc_in_vec(bc_in_vec[7*REMOTES*SLOTS +: REMOTES*SLOTS]),
    .done_out_valid(done_out_valid[7]),
    .done_out_dst_valid(done_out_dst_valid[7]),
    .done_out_tag(done_out_tag[7*TAG_W +: TAG_W]),
    .done_in_valid(done_wake),
    .done_in_tag(done_tag),
    .ver_hit(ver_hit),
    .ver_miss(ver_miss),
    .ver_miss_id(ver_miss_id),
    .ver_filled(ver_filled),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .iss_valid(slice_iss_valid[7]),
    .iss_class(slice_iss_class[7*CLASS_W +: CLASS_W]),
    .iss_dst_valid(slice_iss_dst_valid[7]),
    .iss_dst(slice_iss_dst[7*TAG_W +: TAG_W]),
    .iss_src0(slice_iss_src0[7*TAG_W +: TAG_W]),
    .iss_src1(slice_iss_src1[7*TAG_W +: TAG_W]),
    .iss_payload(slice_iss_payload[7*PAYLOAD_W +: PAYLOAD_W]),
    .iss_vec(slice_iss_vec[7*SLOTS +: SLOTS]),
    .iss_slot(iss_slot_unused[5*SLOT_W +: SLOT_W]),
    .occ_used(occ_used[7*6 +: 6]),
    .occ_poison(occ_poison[7*6 +: 6]),
    .cfg_load_port(1'b0),
    .scan_en(scan_enable),
    .scan_in(chain_in[7]),
    .scan_out(chain_out[7])
  );

endmodule
