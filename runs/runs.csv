run,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,area_um2,utilization_pct,slvt_pct,record
part-1,bpu_part,3_place (pins on M4 and M6),+188.0,0.0,-23.9 (ideal clock),0 (trial global route),2014.5,54,20.8,bpu_part_channels.rst
top-1,bpu,2_2 macro placement (MPL-0005),,,,,,,,bpu_mirrored_pins.rst
part-2,bpu_part,3_place (pins on M4),+187.3,0.0,-23.9 (ideal clock),0 (trial global route),2014.7,54,20.9,bpu_part_channels.rst
top-2,bpu,3_5 detailed placement (DPL-0034),,,,,,,,bpu_top_legalization.rst
top-3,bpu,3_5 detailed placement (DPL-0033),,,,,,,,bpu_top_legalization.rst
top-4,bpu,3_place,-13.3,-13.3,-2.0 (ideal clock),overflow (trial route stopped),3884.6,89 (partitions as macros),16.4,bpu_top_place.rst
