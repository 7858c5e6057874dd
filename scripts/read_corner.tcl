# The routed layout with one corner's libraries and parasitics. The caller sources flow/settings.tcl and
# flow/corners.tcl and sets corner, def and spef.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach library [corner_libraries $corner] { read_liberty $library }
read_def $def
read_spef $spef
