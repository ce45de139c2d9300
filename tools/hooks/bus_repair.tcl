# Repair settings of the top

# Leave the edges of nets among the partitions to the bus plan and the
# repair's slew target, not to the router's crosstalk cure, which no
# limit asks for. The setting is kept in the database for later stages.
set_signoff_parts -noise_cures 0
