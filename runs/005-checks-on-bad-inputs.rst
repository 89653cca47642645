Stage checks and the floorplan check on bad inputs
==================================================

Each check of the flow was run once on an input made bad on purpose, in
``build/xcm_bank/bad/`` (not kept), to see it fail.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - SDC read
     - ``set_false_path -to [get_ports no_such_port]`` added
     - ``[ERROR FLW-0002] ... has 2 warnings, first: [WARNING STA-0366] port 'no_such_port' not found.``
   * - check_setup
     - output delays of the spine-facing outputs removed
     - ``[ERROR FLW-0003] check_setup: 1 warnings, first: Warning: There are 106 unconstrained endpoints.``
   * - macros
     - tag SRAM unfixed and moved
     - ``[ERROR FLW-0004] macro u_tag/u_macro is not fixed``
   * - supplies
     - buffers of timing-driven placement before ``global_connect``
     - ``[ERROR FLW-0008] 914 supply pins are not connected``
   * - ``scripts/check_floorplan.py``
     - tag SRAM turned to R0, ``lane_a_valid`` moved to the north edge, one scan input cut, ``MAX_ROUTING_LAYER = M7``
     - ``16 passed, 8 failed``, exit 1

The floorplan check reported, among others:

.. code-block:: text

   FAIL routing layer setting: flow M7, plan M6, limits M6
   FAIL SRAM orientation MY: 7 SRAMs, not MY: ['u_tag/u_macro']
   FAIL pins on the east edge: 1 elsewhere, first ['lane_a_valid']
   FAIL lane and answer pins south: 1 north of mid-height
   FAIL chain 0 on clk: 1254 flops, open
   FAIL every scan flop on a chain: 502 of 3511 off the chains

On the good databases it gave ``25 passed, 0 failed`` for the bank after
detailed placement, ``24 passed, 0 failed`` after global placement, and
``17 passed, 0 failed`` for the top. Its first run on the top failed on every
chain, since repair had put buffers between a flop's output and the next scan
input. It now follows buffers.
