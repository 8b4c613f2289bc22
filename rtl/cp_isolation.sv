// Isolation clamps on every signal that leaves the switched domain
module cp_isolation (
  input  logic              iso_status,
  input  logic              iso_port,
  input  logic              scan_mode,

  // status into the always-on logic
  input  logic              sw_db_ack,
  input  logic              sw_br_ack,
  input  logic              sw_br_err,
  input  logic [31:0]       sw_br_rdata,
  input  logic              sw_core_idle,
  input  logic              sw_core_ready,
  input  logic [2:0]        sw_core_error,
  output logic              db_ack,
  output logic              br_ack,
  output logic              br_err,
  output logic [31:0]       br_rdata,
  output logic              core_idle,
  output logic              core_ready,
  output logic [2:0]        core_error,

  // outputs to the ports
  input  logic              sw_cmd_ready,
  input  logic              sw_fetch_req_valid,
  input  logic [47:2]       sw_fetch_req_addr,
  input  logic [19:0]       sw_fetch_req_dwords,
  input  logic [1:0]        sw_fetch_req_tag,
  input  logic [9:0]        sw_sb_valid,
  input  logic [9:0][11:0]  sw_sb_offset,
  input  logic [9:0][31:0]  sw_sb_data,
  input  logic [9:0][3:0]   sw_sb_context,
  output logic              cmd_ready,
  output logic              fetch_req_valid,
  output logic [47:2]       fetch_req_addr,
  output logic [19:0]       fetch_req_dwords,
  output logic [1:0]        fetch_req_tag,
  output logic [9:0]        sb_valid,
  output logic [9:0][11:0]  sb_offset,
  output logic [9:0][31:0]  sb_data,
  output logic [9:0][3:0]   sb_context,

  // ends of the scan chains: 0 and 1 always-on, 2 to 15 switched
  input  logic [15:0]       chain_out,
  output logic [15:0]       scan_out
);

  logic status_pass;
  logic port_pass;

  assign status_pass = !iso_status;
  assign port_pass = !iso_port;

  // doorbell and bridge answers
  cp_clamp_lo u_clamp_db_ack (
    .data_in  (sw_db_ack),
    .pass     (status_pass),
    .data_out (db_ack)
  );

  cp_clamp_lo u_clamp_br_ack (
    .data_in  (sw_br_ack),
    .pass     (status_pass),
    .data_out (br_ack)
  );

  cp_clamp_lo u_clamp_br_err (
    .data_in  (sw_br_err),
    .pass     (status_pass),
    .data_out (br_err)
  );

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : u_clamp_br_rdata
    cp_clamp_lo u_clamp (
      .data_in  (sw_br_rdata[bit_index]),
      .pass     (status_pass),
      .data_out (br_rdata[bit_index])
    );
  end

  // core status; idle reads as set while the domain is off
  cp_clamp_hi u_clamp_core_idle (
    .data_in  (sw_core_idle),
    .clamp    (iso_status),
    .data_out (core_idle)
  );

  cp_clamp_lo u_clamp_core_ready (
    .data_in  (sw_core_ready),
    .pass     (status_pass),
    .data_out (core_ready)
  );

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : u_clamp_core_error
    cp_clamp_lo u_clamp (
      .data_in  (sw_core_error[bit_index]),
      .pass     (status_pass),
      .data_out (core_error[bit_index])
    );
  end

  // command input
  cp_clamp_lo u_clamp_cmd_ready (
    .data_in  (sw_cmd_ready),
    .pass     (port_pass),
    .data_out (cmd_ready)
  );

  // fetch requests
  cp_clamp_lo u_clamp_fetch_req_valid (
    .data_in  (sw_fetch_req_valid),
    .pass     (port_pass),
    .data_out (fetch_req_valid)
  );

  for (genvar bit_index = 2; bit_index < 48; bit_index++) begin : u_clamp_fetch_req_addr
    cp_clamp_lo u_clamp (
      .data_in  (sw_fetch_req_addr[bit_index]),
      .pass     (port_pass),
      .data_out (fetch_req_addr[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 20; bit_index++) begin : u_clamp_fetch_req_dwords
    cp_clamp_lo u_clamp (
      .data_in  (sw_fetch_req_dwords[bit_index]),
      .pass     (port_pass),
      .data_out (fetch_req_dwords[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : u_clamp_fetch_req_tag
    cp_clamp_lo u_clamp (
      .data_in  (sw_fetch_req_tag[bit_index]),
      .pass     (port_pass),
      .data_out (fetch_req_tag[bit_index])
    );
  end

  // state buses, grouped by bus for placement above their pins
  for (genvar bus = 0; bus < 10; bus++) begin : u_clamp_sb_valid
    cp_clamp_lo u_clamp (
      .data_in  (sw_sb_valid[bus]),
      .pass     (port_pass),
      .data_out (sb_valid[bus])
    );
  end

  for (genvar bus = 0; bus < 10; bus++) begin : u_clamp_sb_offset
    for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : u_bit
      cp_clamp_lo u_clamp (
        .data_in  (sw_sb_offset[bus][bit_index]),
        .pass     (port_pass),
        .data_out (sb_offset[bus][bit_index])
      );
    end
  end

  for (genvar bus = 0; bus < 10; bus++) begin : u_clamp_sb_data
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : u_bit
      cp_clamp_lo u_clamp (
        .data_in  (sw_sb_data[bus][bit_index]),
        .pass     (port_pass),
        .data_out (sb_data[bus][bit_index])
      );
    end
  end

  for (genvar bus = 0; bus < 10; bus++) begin : u_clamp_sb_context
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : u_bit
      cp_clamp_lo u_clamp (
        .data_in  (sw_sb_context[bus][bit_index]),
        .pass     (port_pass),
        .data_out (sb_context[bus][bit_index])
      );
    end
  end

  // scan chains
  // Every chain's end passes only in scan mode, so scan_out reads 0 in
  // functional use, where the last flops of some chains hold no reset value.
  // Scan mode also forces isolation off, so this clamp isolates the switched
  // chains whenever the port clamps do. The layout joins each chain's last flop
  // to the data pin of its clamp.
  for (genvar chain = 0; chain < 16; chain++) begin : u_clamp_scan_out
    cp_clamp_lo u_clamp (
      .data_in  (chain_out[chain]),
      .pass     (scan_mode),
      .data_out (scan_out[chain])
    );
  end

endmodule
