Precoder lookup in the co-phasing stage
=======================================

Run A was the first placement of the full RTL. Setup at the slow corner missed by 374 ps, with 360 failing endpoints, all in the precoder's co-phasing and vector registers.

::

  Startpoint: u_engine/u_precoder/capture_port[0]$_SDFF_PP0_
  Endpoint: u_engine/u_precoder/cophase_imag[35]$_SDFF_PP0_
    218.0 ^ u_engine/place10802/Y (BUFx5_ASAP7_75t_L)
    414.4 v u_engine/u_sequencer/_5729_/Y (OAI21x1_ASAP7_75t_SL)
    584.0 v u_engine/u_precoder/place9683/Y (BUFx3_ASAP7_75t_L)
   1263.6 v u_engine/u_precoder/cophase_imag[35]$_SDFF_PP0_/D
   -373.8   slack (VIOLATED)

The path ran from the read pipeline's port index through the sequencer's configuration-bank select, which returned the hypothesis's port phases, into the phase muxes of the co-phasing adders. About 440 ps of control came ahead of the adder.

The fix registers the lookup a cycle ahead. The slot of the next cycle is decoded from the read pipeline and the stepper's next state, and its phases, amplitude and PRB half are registered. The adders then start from flops. Latency and schedule did not change, and every bench run passed.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - A, before
     - -374
     - -76.0
     - 360
   * - B, after
     - -148
     - -11.2
     - see the record "SRAM read and PRB register paths"
