// ============================================================================
// gate_bist_pkg.sv
// Chip self-test cases and state shared with the SRAM models
// ============================================================================

package gate_bist_pkg;

  import kilsyth_pkg::*;
  import faulty_sram_pkg::*;
  import fault_plan_pkg::*;

  localparam int ROTATIONS = CLASSES;

  // Set by the testbench, read by every SRAM model
  bit armed = 1'b0;
  bit fill  = 1'b0;

  // Set by the SRAM models
  int claims [MACROS];
  bit misuse [MACROS];

  // Memory index from an instance path of the netlist or of the RTL
  function automatic int find(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int memory_of_path(input string path);
    int position;
    int lane;
    int digits;

    position = find(path, "g_lane[");
    if (position >= 0) begin
      lane     = 0;
      digits   = 0;
      position = position + 7;
      while (position < path.len() && path.getc(position) >= "0" && path.getc(position) <= "9") begin
        lane     = 10 * lane + int'(path.getc(position)) - int'("0");
        digits   = digits + 1;
        position = position + 1;
      end
      return (digits > 0 && lane < LANES) ? lane : -1;
    end
    if (find(path, "u_map.") >= 0) begin
      return MAP;
    end
    if (find(path, "u_hit_list.") >= 0) begin
      return HIT_LIST;
    end
    return -1;
  endfunction

  function automatic string memory_name(input int memory);
    if (memory < LANES) begin
      return $sformatf("bank %0d", memory);
    end
    return (memory == MAP) ? "free map" : "hit list";
  endfunction

  // Cases: fault-free, rotation-R with class (memory + R) mod 6 in every
  // memory, and the hit list's port B decoder faults with the other
  // memories fault-free.
  function automatic bit case_known(input string name);
    if (name == "fault-free" || name == "port-b-alias" || name == "port-b-multiple") begin
      return 1'b1;
    end
    for (int rotation = 0; rotation < ROTATIONS; rotation++) begin
      if (name == $sformatf("rotation-%0d", rotation)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Fault class of a memory in a case, -1 for none
  function automatic int case_class(input string name, input int memory);
    for (int rotation = 0; rotation < ROTATIONS; rotation++) begin
      if (name == $sformatf("rotation-%0d", rotation)) begin
        return (memory + rotation) % CLASSES;
      end
    end
    if ((name == "port-b-alias" || name == "port-b-multiple") && memory == HIT_LIST) begin
      return DECODER;
    end
    return -1;
  endfunction

  function automatic fault_t case_fault(input string name, input int memory);
    int fault_class;

    fault_class = case_class(name, memory);
    if (fault_class < 0) begin
      return NO_FAULT;
    end
    if (name == "port-b-alias") begin
      return PORT_B_ALIAS;
    end
    if (name == "port-b-multiple") begin
      return PORT_B_MULTIPLE;
    end
    return make_fault(memory, fault_class);
  endfunction

  function automatic string class_tag(input int fault_class);
    case (fault_class)
      STUCK_AT:   return "SAF";
      TRANSITION: return "TF";
      IDEMPOTENT: return "CFid";
      INVERSION:  return "CFin";
      DECODER:    return "AF";
      INTRA_WORD: return "intra";
      default:    return "-";
    endcase
  endfunction

  function automatic string case_of_plusargs();
    string name;

    name = "";
    void'($value$plusargs("bist_case=%s", name));
    return name;
  endfunction

endpackage
