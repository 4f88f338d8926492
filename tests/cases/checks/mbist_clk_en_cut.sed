# Bad case for checks/mbist_netlist: every partition's clk_en is tied low, as before the BIST run flag joined the dispatcher's enable, so an idle pool stays unclocked during BIST
s/\.clk_en([^)]*)/.clk_en(1'b0)/
