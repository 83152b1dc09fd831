Clock tree
==========

The tree is built by ``flow/cts_trunk.tcl`` ahead of the tree builder and finished by
``flow/cts_balance.tcl`` after it (``make cts``). ``core_clk`` enters at the north centre. A root buffer
below the port drives a trunk with three repeaters down to a centre buffer in the middle of the logic band.
The centre drives one tap in each quadrant that holds ungated flops (the south-east quadrant has none), the
six clock gates and four macro branches. The trunk and the centre net carry a non-default rule of double
width and spacing (on M5 double spacing alone since run 008), and every clock net routes on M5 to M7. The tree builder then builds the leaf trees
below the taps, the six gated nets and ``apb_clk`` (``-clk_nets``), from SLVT buffers, 30 flops a leaf. The
18 macro clock pins are taken off before and hung after it, on ten cluster buffers beside the pins. The
subtrees are then padded at their roots to the latest one's mean arrival, and the macro clusters to 30 ps
ahead of the flops' mean. All figures here are at placement, with the flow's estimated parasitics.

These runs decided the structure.

* A first tree of LVT buffers, with a branch level in the H and a buffer of its own for the gates, had
  subtree means of 245 to 334 ps at SS. Each large buffer cost 30 to 45 ps at 0.63 V. Padded to the latest,
  the flops' mean would have been 334 ps, with no room for their spread under 350 ps. The branch level
  and the gates' buffer went, and the tree became SLVT: the subtree means fell to 207 to 246 ps.
* The same run showed every APB register's scan enable 80 ns short of hold:

  ::

      u_regs.shadow_align[19]$_DFFE_PP_/SE   81003.75  496.13 -80507.62 (VIOLATED)

  The flow's hold multicycle from the free scan enable counts launch (core) periods by default, so at an
  APB register it moves the hold check 9 ns back from 90 ns. Hold repair chased it with over 1,600
  buffers before it was stopped. The multicycle in ``constraints/func.sdc`` now has ``-end``, which puts
  the check at the launch edge as its comment intends. Sign-off holds the scan enable at 0 and never sees
  these paths.
* With a mean of 241 ps at SS and 159 ps at FF, setup ended at -124.9 ps (TNS -1,634 ps) after hold
  repair. Every ``core_clk`` output must hold for 350 ps less our mean arrival at FF (191 ps), and
  repair met that with LVT buffers shared with other paths, 80 ps past the need:

  ::

      dma_data[38] (output)   768.3 required   893.2 arrival   -124.9 (VIOLATED)  (SS)
      dma_data[38] (output)   345.7 required   437.8 arrival     92.1 (MET)       (FF hold)

  Each output now gets its own chain ahead of its port buffer, counted from the chain buffer's delay
  and then from each chain's measured delay. SLVT chains were worse (their delay at SS is three times
  that at FF). With LVT chains, setup still ended at -72.0 ps: the hold need at FF, through a chain
  whose delay at SS is 2.1 times larger, did not fit the 450 ps output budget at SS.
* Three repeaters on the trunk raised the mean to 288 ps at SS and 187 ps at FF, which cut the output
  hold need to about 160 ps at FF. 853 chain buffers then met both, and repair ended at -1.9 ps of
  setup (TNS -4.9 ps, since cleared at global route) with 9.7 ps of hold margin left.

Arrivals on the final tree at placement, midway between early and late, ``core_clk`` only:

======  ==============  ================  ===========  ==========
corner  flops (ps)      macro pins (ps)   spread (ps)  macro lead
======  ==============  ================  ===========  ==========
SS      257.3 to 297.8  233.0 to 247.8    64.8         36 ps
TT      202.3 to 239.0  178.7 to 195.2    60.3         31 ps
FF      172.2 to 212.1  150.1 to 167.3    62.0         30 ps
======  ==============  ================  ===========  ==========

==================================  =====================  ==========================
figure (SS, placement parasitics)   first tree (LVT)       final tree
==================================  =====================  ==========================
subtree means                       245 to 334 ps          270 to 292 ps before pads
setup WNS after repair              not reached            -1.9 ps
hold WNS after repair               not reached            +9.7 ps (margin 10 ps)
hold buffers                        over 1,600, stopped    2,068 by repair, 853 in chains
==================================  =====================  ==========================

The widest subtree is the north-west tap's (30 ps at SS), whose flops reach into the channels up to the
north edge. The routed figures are in the routing record and from ``make clock-report``.
