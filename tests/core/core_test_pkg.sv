package core_test_pkg;

  // link state that the stand-in emulator ports share with the device model
  bit link_allowed = 1'b1;
  bit link_is_up = 1'b0;

  // error bits seen by the stand-in register block
  bit [5:0] error_seen = '0;
  int commands_accepted = 0;
  int packets_out = 0;
  int packets_in = 0;
  int longest_packet = 0;
  int slots_free = 32;

endpackage
