run,RTL,change,stage reached,WNS (ps),TNS (ps),"hold, ideal clocks (ps)",placement overflow,DRC,standard-cell area (um2),record
top-01,f1e07c7 (eight slices),"first run on the placed slice's view and the flow constraints, top chain ports in the south band",placed,-556.6 (bus_clk -67.4),-4983,-5.7,0.10,not routed,5856,top_scan_ports.rst
top-02,8b86da9 (eight slices),"top chain ports beside the chain ends, slice chain ports lost behind buffers",placed,-584.2 (bus_clk +65.5),-10173,11.7,0.10,not routed,6021,top_scan_ports.rst
top-03,8b86da9 (eight slices),slice chain ports found through buffers,placed,-67.9 (bus_clk +65.8),-4074,11.7,0.10,not routed,5993,top_scan_ports.rst
top-04,8b86da9 (eight slices),"slice view without insertion delay, window-update pins together, setup repair",placed,-162.6 (bus_clk +46.9),-762,11.2,0.10,not routed,5984,top_slice_view.rst
top-05,8b86da9 (eight slices),second setup repair after legalization,placed,-48.6 (bus_clk +46.9),-258,11.2,0.10,not routed,5986,top_slice_view.rst
top-06,8b8271b (six slices),six slices by default,placed,-72.1 (bus_clk +129.8),-398,11.4,0.10,not routed,5366,top_chain_crossings.rst
top-07,8b8271b (six slices),a repeater in the spine for each slice chain that crosses the die,placed,+3.4 (bus_clk +129.8),0,11.4,0.10,not routed,5366,top_chain_crossings.rst
top-08,8b8271b (six slices),via arrays of the rail stacks at a 78 nm cut pitch,placed,+3.4 (bus_clk +129.8),0,11.4,0.10,not routed,5366,top_floorplan.rst
