# ----------------------------------------------------------------------
# area_classes_broken.sed    Layout with cells that fit no class
# ----------------------------------------------------------------------

# The first rebuffer renamed out of every class, the first hold buffer
# on a master that no LEF holds, and the first row tap taken out of
# COMPONENTS without its count
0,/^\( *- \)rebuffer[0-9]* /s//\1stray_buffer /
0,/^\( *- hold[0-9]* \)[A-Za-z0-9_]*/s//\1BUFx2_ASAP7_75t_X/
0,/^ *- TAP_TAPCELL_ROW_/{/^ *- TAP_TAPCELL_ROW_/d;}
