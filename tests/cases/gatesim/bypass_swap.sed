# Core bypass with its raw reset and synchronised inputs swapped: in test
# mode core_reset_n then waits for the synchroniser, which the case must catch.
/u_core_bypass (/,/;/{
s/\.A2(/.SWAP(/
s/\.B2(/.A2(/
s/\.SWAP(/.B2(/
}
