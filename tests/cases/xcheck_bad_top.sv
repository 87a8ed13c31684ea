// Top whose bus response comes from a flop that no reset clears.
module iq_top (
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [5:0]   disp_valid,
  input  logic [17:0]  disp_class,
  input  logic [53:0]  disp_dst,
  input  logic [53:0]  disp_src0,
  input  logic [53:0]  disp_src1,
  input  logic [5:0]   disp_src0_ready,
  input  logic [5:0]   disp_src1_ready,
  input  logic [191:0] disp_payload,
  output logic [7:0]   disp_credit_alu,
  output logic [7:0]   disp_credit_load,
  output logic [7:0]   disp_credit_store,
  output logic [7:0]   disp_credit_complex,
  output logic [7:0]   disp_done_valid,
  output logic [71:0]  disp_done_tag,
  output logic [7:0]   iss_valid,
  output logic [23:0]  iss_class,
  output logic [71:0]  iss_dst,
  output logic [71:0]  iss_src0,
  output logic [71:0]  iss_src1,
  output logic [255:0] iss_payload,
  output logic [143:0] iss_vec,
  output logic [7:0]   iss_slot,
  input  logic [1:0]   ld_valid,
  input  logic [1:0]   ld_hit,
  input  logic [5:0]   ld_miss_id,
  input  logic         ld_fill_valid,
  input  logic [2:0]   ld_fill_id,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  logic response;

  always_ff @(posedge clk_fabric) begin
    if (ahb_hsel && ahb_hready) begin
      response <= ahb_hsize != 3'd2;
    end
  end

  assign ahb_hresp = response;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hrdata = '0;
  assign scan_out = '0;
  assign disp_credit_alu = '0;
  assign disp_credit_load = '0;
  assign disp_credit_store = '0;
  assign disp_credit_complex = '0;
  assign disp_done_valid = '0;
  assign disp_done_tag = '0;
  assign iss_valid = '0;
  assign iss_class = '0;
  assign iss_dst = '0;
  assign iss_src0 = '0;
  assign iss_src1 = '0;
  assign iss_payload = '0;
  assign iss_vec = '0;
  assign iss_slot = '0;

endmodule
