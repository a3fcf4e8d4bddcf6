name,figure,value
rma_engine,bench_put_gbps,210.1
rma_engine,bench_put_unaligned_gbps,179.3
rma_engine,bench_steady_end_ns,37973
rma_engine,bench_steady_start_ns,32358
rma_engine,bench_tags,64
rma_engine,cell_area_um2,18220.1
rma_engine,core_area_um2,44580.1
rma_engine,core_aspect,4
rma_engine,die_area_um2,45724.9
rma_engine,excepted_endpoints,8
rma_engine,exceptions,11
rma_engine,hold_slack_ns,0.000964
rma_engine,max_delays_ns,10.9412
rma_engine,period_ns,0.941176
rma_engine,power_mw,85.5651
rma_engine,put_gbps_at_64_tags,210.1
rma_engine,setup_slack_ns,0.000686
rma_engine,synth_cells,106267
rma_engine,timed_endpoints,92132
rma_engine,wire_length_um,1.01856e+06
