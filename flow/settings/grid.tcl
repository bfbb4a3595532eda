# -----------------------------------------------------------------------------
# grid.tcl : power grid straps and rails
# -----------------------------------------------------------------------------

# Metal1 rails along the rows
set grid(rail_width)           0.44

# TopMetal1 straps over the whole core, the block's supply pins
set grid(top_width)            2.20
set grid(top_pitch)            75.60
set grid(top_offset)           13.60

# Metal5 straps over the macro rows, across the SRAMs' Metal4 pins
set grid(macro_width)          2.00
set grid(macro_pitch)          24.00
set grid(macro_offset)         6.00

# Supply pins of cells and macros
set grid(power_pins)           {^VDD$ ^VDD!$ ^VDDARRAY!$}
set grid(ground_pins)          {^VSS$ ^VSS!$}
