# ----------------------------------------------------------------------
# floorplan_limits_no_area.sed    Limits file without the area goal
# ----------------------------------------------------------------------

# Drops the goal table of die_area_um2: its heading, figure and bound
/^\[\[goal\]\]$/{
  N
  /\nfigure *= *"die_area_um2"$/{
    N
    d
  }
}
