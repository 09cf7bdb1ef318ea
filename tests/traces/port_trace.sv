// Dumps the bench nets at the ports of the design under test.
`timescale 1ns/1ps

module port_trace;

  string dump;

  initial begin
    if (!$value$plusargs("port_trace=%s", dump)) $fatal(1, "PORT TRACE: no +port_trace=FILE given");
    $dumpfile(dump);
    $dumpvars(0,
      mugwort_gl_tb.clk_pix, mugwort_gl_tb.clk_fab, mugwort_gl_tb.rst_pix_n, mugwort_gl_tb.rst_fab_n,
      mugwort_gl_tb.scan_en, mugwort_gl_tb.scan_mode, mugwort_gl_tb.scan_in, mugwort_gl_tb.scan_out,
      mugwort_gl_tb.vin_y_valid, mugwort_gl_tb.vin_y_ready, mugwort_gl_tb.vin_y_data,
      mugwort_gl_tb.vin_y_line_start, mugwort_gl_tb.vin_y_field_start, mugwort_gl_tb.vin_y_field,
      mugwort_gl_tb.vin_c_valid, mugwort_gl_tb.vin_c_ready, mugwort_gl_tb.vin_c_data,
      mugwort_gl_tb.vin_c_line_start, mugwort_gl_tb.vin_c_field_start, mugwort_gl_tb.vin_c_field,
      mugwort_gl_tb.vout_valid, mugwort_gl_tb.vout_data, mugwort_gl_tb.vout_line_start,
      mugwort_gl_tb.vout_field_start, mugwort_gl_tb.vout_field,
      mugwort_gl_tb.ahb_hsel, mugwort_gl_tb.ahb_haddr, mugwort_gl_tb.ahb_htrans, mugwort_gl_tb.ahb_hwrite,
      mugwort_gl_tb.ahb_hsize, mugwort_gl_tb.ahb_hwdata, mugwort_gl_tb.ahb_hready, mugwort_gl_tb.ahb_hreadyout,
      mugwort_gl_tb.ahb_hrdata, mugwort_gl_tb.ahb_hresp,
      mugwort_gl_tb.bist_en, mugwort_gl_tb.bist_select, mugwort_gl_tb.bist_write, mugwort_gl_tb.bist_read,
      mugwort_gl_tb.bist_addr, mugwort_gl_tb.bist_data_in, mugwort_gl_tb.bist_mask, mugwort_gl_tb.bist_data_out);
  end

endmodule

bind mugwort_gl_tb port_trace u_port_trace ();
