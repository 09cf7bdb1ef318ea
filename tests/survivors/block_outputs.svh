  logic vin_y_ready, vin_c_ready, vout_valid, vout_line_start, vout_field_start, vout_field;
  logic [19:0] vout_data;
  logic ahb_hreadyout, ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [63:0] bist_data_out;
  logic [7:0] scan_out;
