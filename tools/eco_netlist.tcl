# Netlist update of the top ECO

# The router pairs registers, blocks and ports by name, proves unchanged
# nets equal through buffers, and builds only the logic that differs. New
# cells come near their connections and are legalized later.
set changed_nets [update_netlist $eco_target]
puts "ECO netlist: $changed_nets nets changed their pins"
