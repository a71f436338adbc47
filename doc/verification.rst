Galena-IME verification
=======================

The design is checked against a bit-exact reference model in Python (``model/``). The model reads a configuration and the two input streams and writes the result records and counters that the block must produce. Its case generator writes every test case into ``tests/cases/``, and the self-checking testbench (``tb/``) drives the cases into the RTL or a netlist and compares every result beat.

Test case files
---------------

A case ``NAME`` is a set of files in ``tests/cases/`` that ``$readmemh`` can read. Each line holds one value in hexadecimal, with bit 0 in the last digit, and a file may start with ``//`` comment lines.

.. list-table::
   :header-rows: 1

   * - File
     - One line per
     - Layout
   * - ``NAME.cfg.hex``
     - configuration
     - 297 digits, the 1,185-bit ring configuration, bit 0 first into the ring
   * - ``NAME.ce.hex``
     - channel-estimate beat
     - 36 digits: ``tdata`` at bits 127:0, ``tuser`` at 134:128, ``tlast`` at 136
   * - ``NAME.cim.hex``
     - residual beat
     - 36 digits: ``tdata`` at bits 127:0, ``tuser`` at 133:128, ``tlast`` at 136
   * - ``NAME.rec.hex``
     - expected result beat
     - 20 digits: ``tdata`` at bits 63:0, ``tlast`` at 64
   * - ``NAME.rec_alt.hex``
     - expected result beat
     - As ``NAME.rec.hex``, with every resource run under the second configuration. Present only where ``NAME.cfg.hex`` has two lines.
   * - ``NAME.meta.hex``
     - figure
     - Line 0: channel-estimate beats. Line 1: residual beats. Line 2: expected result beats. Line 3: expected status word, with ``update_refused`` at 0. Line 4: resources. Line 5: interferer vectors of every resource but the first. Line 6: configurations.

The expected files assume that every beat of both streams is delivered in file order, that the first configuration is in place before the first packet, and, for ``rec_alt``, the second. Timing does not change the expected records, because pairing, dropping and skipping depend only on the order of each stream.
