# The slice routes on M2 to M5 and leaves M6 and above to the top.
set_routing_layers -signal M2-M5 -clock M2-M5
