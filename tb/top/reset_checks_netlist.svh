// The reset and host-port script and its port checks reach inside the RTL
// hierarchy, so the netlist build takes these empty tasks instead. A case
// that carries a script stops here rather than pass without it.
  bit script_done = 1;

  task automatic load_script();
    int file;
    file = $fopen({case_dir, "/host.txt"}, "r");
    if (file != 0) $fatal(1, "this case runs a host script, which the netlist build does not have");
  endtask

  task automatic run_script();
  endtask

  task automatic script_final_checks();
  endtask

  task automatic check_memory_cut(input int cut, output bit handled);
    handled = 0;
  endtask
