# ----------------------------------------------------------------------
# check_tools.sh    Presence of the team's tools, sourced by CI
# ----------------------------------------------------------------------

# The tools come with the machine image and cannot be installed by CI
for tool in gatesyn laypnr poppy eqcheck; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done
