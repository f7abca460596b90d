name,figure,value
nacrite,bench_issue_interval,2
nacrite,bench_vector_cycles,3.7
