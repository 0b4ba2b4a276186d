# TopMetal2 space beside a wide line, as the kit's design rule TM2.bR states
# it: at least 5.0 um between TopMetal2 lines where one of them is wider than
# 5.0 um and they run side by side for more than 50.0 um (not within IND).
# The kit's deck measures from every TopMetal2 edge to the wide lines' edges
# with shielding on, so that the coincident edges of two wide lines shield
# each other and a wide line beside another wide line is not reported. This
# script measures the same pairs without shielding. Run by
# checks/recommended_rules.py with -rd input, -rd topcell and -rd report.
source($input, $topcell)
report("TopMetal2 space beside a wide line", $report)
deep

top_metal2 = input(134, 0)
inductor = input(27, 0)
lines = top_metal2.not(inductor)
wide = lines.sized(-2.5.um).sized(2.5.um)
pairs = top_metal2.sep(wide, 5.0.um, projection_limits(50.001.um, nil), transparent)
pairs.output("TM2.bR.wide", "TopMetal2 space beside a line wider than 5.0 um over a run of more than 50.0 um is 5.0 um (no shielding)")
puts "TM2.bR.wide markers: #{pairs.count}"
