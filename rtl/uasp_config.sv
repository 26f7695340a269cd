package uasp_config;

  localparam int STREAMS = 17;

endpackage
