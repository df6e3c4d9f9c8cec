name,figure,value
cardinal_rrt,bench_collision_lanes,1
cardinal_rrt,bench_validate_cycles,1061
cardinal_rrt,cell_area_um2,13375.6
cardinal_rrt,core_area_um2,39331.6
cardinal_rrt,die_area_um2,41074.5
cardinal_rrt,excepted_endpoints,8482
cardinal_rrt,exceptions,12
cardinal_rrt,hold_slack_ns,0.011306
cardinal_rrt,max_delays_ns,0.938
cardinal_rrt,period_ns,0.938
cardinal_rrt,power_mw,61.584
cardinal_rrt,setup_slack_ns,0.014267
cardinal_rrt,synth_cells,101304
cardinal_rrt,timed_endpoints,45503
cardinal_rrt,validate_lane_cycles,1061
cardinal_rrt,wire_length_um,702285
cardinal_rrt_irq,bench_collision_lanes,1
cardinal_rrt_irq,bench_validate_cycles,1061
cardinal_rrt_irq,cell_area_um2,13375.6
cardinal_rrt_irq,core_area_um2,39331.6
cardinal_rrt_irq,die_area_um2,41074.5
cardinal_rrt_irq,excepted_endpoints,8488
cardinal_rrt_irq,exceptions,12
cardinal_rrt_irq,hold_slack_ns,0.010466
cardinal_rrt_irq,max_delays_ns,0.938
cardinal_rrt_irq,period_ns,0.938
cardinal_rrt_irq,power_mw,61.5907
cardinal_rrt_irq,setup_slack_ns,0.013012
cardinal_rrt_irq,synth_cells,101857
cardinal_rrt_irq,timed_endpoints,45515
cardinal_rrt_irq,validate_lane_cycles,1061
cardinal_rrt_irq,wire_length_um,702851
