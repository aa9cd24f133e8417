# ----------------------------------------------------------------------
# idle_instance_renamed.awk    Idle dump with one instance missing
# ----------------------------------------------------------------------

# The first instance under the design gets a name the netlist lacks
/^\$scope/   { depth++ }
/^\$upscope/ { depth-- }
/^\$scope/ && depth == 3 && !renamed {
  $3 = $3 "_absent"
  renamed = 1
}
{ print }
