Runs
====

One row a run that decided something. Slack is setup slack at the SS corner
in ps, the worse of the func and capture modes, with ideal clocks until a
clock tree exists. Area is standard-cell area without the macros. A dash
means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synthesis at 2, 4, 8 banks
     - 5d9c2d0
     - synthesis
     - -68 / -50 / -62
     - -
     - -
     - -
     - -
     - 21,800 / 23,500 / 26,700
     - synthesis.rst
   * - first placement, 2 banks
     - d958eb8
     - placement
     - -333
     - -
     - -
     - 0 (trial global route)
     - -
     - 28,174
     - placement.rst
   * - placement with the store's first version
     - 15255d2
     - placement
     - -266 (func), -311 (both modes, report_tns run)
     - -50,505
     - -
     - -
     - -
     - 28,474
     - placement.rst
   * - ports, map and dispatcher paths off the cycle edges
     - d7be711
     - placement
     - +27 (store work in the tree)
     - 0
     - -
     - -
     - -
     - -
     - placement.rst
   * - store closed at two banks, all units committed
     - 1862cfb
     - placement
     - +37.0 (func), +27.2 (capture)
     - 0
     - -
     - -
     - -
     - 30,800
     - placement.rst

