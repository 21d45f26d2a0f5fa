# Settings for the whole-chain check's cases: two chains
set scan_chain_count 2
