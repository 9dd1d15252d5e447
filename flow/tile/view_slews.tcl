# slews at the tile's ports in the top, in ps, at which the scalar checks of the timing views are taken
# the clock's are those of the BUFx12 that the top's post_cts.tcl puts beside each tile's clock pin
set view_clock_slew [dict create ss 24 tt 18 ff 14]
set view_data_slew [dict create ss 30 tt 22 ff 16]
