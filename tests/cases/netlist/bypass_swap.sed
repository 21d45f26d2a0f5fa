# Ring reset bypass with its raw reset and synchronised inputs swapped: in
# test mode the ring side then waits for the synchroniser, which the
# interface run's test-mode release check must catch.
/u_ring_reset\.g_cells\.u_bypass /,/;/{
s/\.A2(/.SWAP(/
s/\.B2(/.A2(/
s/\.SWAP(/.B2(/
}
