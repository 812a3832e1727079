name,figure,value
ifu,bench_decode_bubbles,681
ifu,bench_decode_ipc,2
ifu,bench_fetch_gbps,14.4
ifu,bench_redirect_cycles,7
ifu,bench_taken_branch_cycles,5
