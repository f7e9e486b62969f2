Runs
====

Each row is one flow run at the slow corner (1.08 V, 125 C) with the func
constraints, scan flops in and ideal clocks. Setup and hold are the worst
slack in ns, TNS is the total negative setup slack, and overflow is global
placement's final overflow. Area is the standard-cell area after detailed
placement. No run has been routed yet, so no DRC count exists.

.. table:: Flow runs

   ==========  =====  ========  ===========  ======  ======  =====  ========  ====  =============
   Run         LANES  Commit    Stage        WNS     TNS     Hold   Overflow  DRC   Area (um2)
   ==========  =====  ========  ===========  ======  ======  =====  ========  ====  =============
   place-1     8      9243491   placement    -0.09   -0.09   -0.75  0.0997    --    835,502
   place-1-l4  4      9243491   placement    0.00    0.00    -0.75  --        --    815,854
   place-2     8      see text  placement    -33.23  -65.73  -0.70  --        --    840,267
   place-3     8      a02b732   placement    +0.11   0.00    -0.70  0.0993    --    840,198
   ==========  =====  ========  ===========  ======  ======  =====  ========  ====  =============

The records below explain the runs that decided something.

.. toctree::

   sizing
   placement
