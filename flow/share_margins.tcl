# SHARE MARGINS (layout repairs only)
# The top's constraints give rbN_* the render backend's 400 ps outside the unit, which leaves a path from
# a slice's drain register to the port 570 ps of the period. Of that the slice holds 300 ps inside and the
# strip 150 ps (plan, Slice boundary; design review R13), but the top alone can't see where the slice's
# part ends, and flat timing of the layout of f904ec1 found 243 ps in the strip. The top's repairs are
# therefore aimed at 520 ps outside the strip's end: the period less the 30 ps of uncertainty, the strip's
# 150 ps and the slice's 300 ps. Sign-off and flat timing read the constraints as written.
proc tighten_strip_share {} {
  global design
  if {$design ne "export_unit"} {
    return
  }
  set ports [get_ports {rb*_valid rb*_color* rb*_mask* rb*_wave* rb*_tile*}]
  set_output_delay {*}[at_mean_arrival clk] -max 520 $ports
}
