package pdaf_bin_ram_probe;

  localparam int INSTANCES = 16;
  localparam int WORDS = 128;

  int instances = 0;
  string instance_name [INSTANCES];
  logic [63:0] cleared_word [INSTANCES][WORDS];
  int clear_writes [INSTANCES];

  function automatic int attach(string name);
    int id;
    id = instances;
    instance_name[id] = name;
    clear_writes[id] = 0;
    instances = instances + 1;
    return id;
  endfunction

endpackage
