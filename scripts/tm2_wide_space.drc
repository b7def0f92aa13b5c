# TopMetal2 space beside wide lines, by the text of the kit's recommended rule
# TM2.bR: at least 5.0 um between a TopMetal2 line wider than 5.0 um and any
# other TopMetal2 shape over a parallel run of more than 50.0 um.
#
# The kit's deck checks this as the separation between the drawn TopMetal2
# and its wide parts, which KLayout does not report where the drawn shape on
# each side is itself one of those wide parts: it finds a narrow line beside a
# wide one, but not two wide lines side by side, such as two supply rings.
# This check takes the space between any two TopMetal2 shapes over the run
# and keeps the places that touch a wide part.
#
# klayout -b -r tm2_wide_space.drc -rd input=GDS -rd topcell=CELL -rd report=LYRDB
source($input, $topcell)
report("TopMetal2 space beside wide lines", $report)
deep
threads(4)
topmetal2 = polygons(134, 0).merged
inductor = polygons(27, 0)
wide = topmetal2.not(inductor).sized(-2.5.um).sized(2.5.um)
gaps = topmetal2.space(5.0.um, projection_limits(50.001.um, nil)).polygons
markers = gaps.interacting(wide)
markers.output("TM2.bR", "Min. space of TopMetal2 lines if at least one line is wider than 5.0 um and the parallel run is more than 50.0 um is 5.0 um")
puts "TM2_WIDE_SPACE lines #{topmetal2.count} wide parts #{wide.count} places #{markers.count}"
