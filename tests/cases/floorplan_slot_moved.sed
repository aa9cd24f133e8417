# ----------------------------------------------------------------------
# floorplan_slot_moved.sed    Pin and macro moved out of 1.0's slot
# ----------------------------------------------------------------------

# din_valid 0.216 um north and u_ctx_input 0.216 um east of the places
# that 1.0's recovered layout gives them
/^    - din_valid + NET din_valid /,/;$/s/( 42 40044 ) N ;/( 42 40260 ) N ;/
/^    - u_ctx\.u_ctx_input\.u_macro fakeregfile_64x64 /s/( 121080 70800 )/( 121296 70800 )/
