# Steps of the functional ECO stage that the place-and-route tool (laypnr) gives as commands of its own.
# tools/tools.mk hands this file to that stage as PNR_ECO_STEPS. It stands apart from pnr_steps.tcl, which
# every stage of the released flow reads, so that the released stages do not run again.

# Functional change on a routed design: registers, macros and ports get the signals of the new netlist,
# cells that still serve stay, and the wires of the nets that changed go. New cells get a place nearby,
# not a legal one. Returns the count of nets whose pins changed.
proc take_netlist {file} {
  return [update_netlist $file]
}
