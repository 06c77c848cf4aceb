R17: The mbist timing mode
==========================

Run T1: ``signoff run --only timing`` of ``trk_engine`` and then of ``bracken_trk``, and ``make
flat-timing``, on the finished layouts built from the sources of commit 3840c5a (the flow of commit
c9c5f7b is the same), before and after the change of the constraints. Before the change their timing
gave the figures of runs S2 and S4.

The ``mbist`` mode's constraints were ``func``'s line for line at both levels, and no document said
why: sign-off timed the same paths under two names, and no mode timed the macros as the BIST drives
them. The memory BIST select, the register that hands the macros to the BIST, is now held at its
value in each mode:

.. list-table::
   :header-rows: 1

   * - Level
     - Register held (output pin)
     - ``func``
     - ``mbist``
   * - ``trk_engine``
     - ``bist_en_q$_DFF_PN0_/Q``, the capture register of port ``bist_en`` that feeds the four collars
     - 0
     - 1
   * - ``bracken_trk``
     - ``u_mbist.bist_en$_DFF_PP0_/Q``, the BIST controller's register that feeds the top's two
       collars and the four engines' ``bist_en``
     - 0
     - 1

The names are the same in the synthesized and the final netlists and in the layout that sign-off reads.
Held alone, the select removed only 16 engine endpoints from ``func``: the macros' Liberty gives
``BIST_EN`` no timing arc, and checks the BIST address, data and enable pins only when ``BIST_MEN``
(with ``BIST_WEN`` or ``BIST_REN``) is set, which the collars' own enable registers drive. ``func``
therefore also holds those enables at 0 (``u_collar*.mem_bist_wr_en`` and ``mem_bist_rd_en`` in the
engine, ``u_history_collar`` and ``u_buffer_collar`` at the top), which they are whenever the select is.

The holds are in ``constraints/LEVEL/bist_select.sdc``. Sign-off's ``func`` reads it after ``func.sdc``,
and ``mbist.sdc`` sources it. ``func.sdc``, ``engine.sdc`` and ``top.sdc`` are unchanged: they are the
layout flow's inputs, and the flow, which times ``func`` alone, must go on repairing the BIST paths.
``shift`` was already its own mode (clocks at 40 ns, scan controls held) and is unchanged.

Figures by mode
---------------

Worst slack at the slow corner (setup) and the fast corner (hold), and endpoints of the slow corner's
setup check. Total negative slack is 0 in every mode and corner, before and after.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Endpoints before
     - Endpoints after
   * - ``trk_engine``, ``func``
     - +0.326
     - +0.069
     - 17,860
     - 17,600
   * - ``trk_engine``, ``shift``
     - +13.138
     - +0.069
     - 17,860
     - 17,860
   * - ``trk_engine``, ``mbist``
     - +0.326
     - +0.069
     - 17,860
     - 17,852
   * - ``bracken_trk``, ``func``
     - +0.507
     - +0.046
     - 13,596
     - 13,429
   * - ``bracken_trk``, ``shift``
     - +1.317
     - +0.046
     - 13,511
     - 13,511
   * - ``bracken_trk``, ``mbist``
     - +0.507
     - +0.046
     - 13,596
     - 13,589

Every worst slack is the same before and after: the worst paths of each mode are functional or
reset paths that the select does not reach. Sign-off's figure of timed endpoints went from 53,580 to
53,312 (engine) and from 40,289 to 40,115 (top), and its count of exceptions from 2 to 4 and from 14
to 16; every timing check passed before and after. The runs after the change were made with
``--record``, which renewed these two figures of each level in ``runs/signoff.csv``.

What each mode times now
------------------------

``mbist`` times the BIST's paths to and from the macros at the core clock (8.333 ns):

.. list-table::
   :header-rows: 1

   * - Level
     - Paths
     - Endpoints
     - Worst setup, slow (ns)
     - Worst hold, fast (ns)
   * - ``trk_engine``
     - collars to the macros' BIST pins
     - 232
     - +3.016, ``u_collar_candidates.background`` to ``u_candidates.u_macro/A_BIST_DIN[0]``
     - +0.098, ``u_collar_candidates.mem_bist_addr[4]`` to ``u_candidates.u_macro/A_BIST_ADDR[4]``
   * - ``trk_engine``
     - macro outputs to the read-data registers
     - 160
     - +0.748, ``u_candidates.u_macro/A_DOUT[62]`` to ``u_candidates.rd_data[62]``
     - +1.765, ``u_store2.u_macro/B_DOUT[26]`` to ``u_store2.rd_data[26]``
   * - ``trk_engine``
     - read data against the background into the collars' fail flags
     - 12
     - +0.799, ``u_store1.rd_data[20]`` to ``u_collar1.fail``
     - +0.246
   * - ``bracken_trk``
     - collars to the macros' BIST pins
     - 150
     - +4.314, ``u_history_collar.background`` to ``u_history.u_macro/A_BIST_DIN[63]``
     - +0.102, ``u_history_collar.mem_bist_addr[0]`` to ``u_history.u_macro/A_BIST_ADDR[0]``
   * - ``bracken_trk``
     - controller to the engines' command pins
     - 52
     - +2.361, ``u_mbist.bist_addr[2]`` to ``u_engine2/bist_addr[2]``
     - +0.396, ``u_mbist.bist_addr[3]`` to ``u_engine0/bist_addr[3]``
   * - ``bracken_trk``
     - macro outputs to the read-data registers
     - 128
     - +2.037, ``u_history.u_macro/A_DOUT[6]`` to ``u_history.rd_data[6]``
     - +1.596, ``u_buffer.u_macro/A_DOUT[6]`` to ``u_buffer.rd_data[6]``

These paths were timed before too, in every mode alike, with the same slacks. ``mbist`` no longer times
what the held select fixes: the collars' ``mem_bist_en`` inputs, in the engine the load lanes'
ready registers, which are ``~bist_en_q``, and at the top the engines' ``bist_en`` pins.

``func`` no longer times the macros' BIST pins (232 endpoints in the engine and 150 at the top before,
none now), the collars' decode of the select with the command, or the engines' ``bist_en`` pins at the
top. It still times the BIST's register paths that the select does not gate: the engine's command
capture registers, the collars' address, background and compare registers and fail flags, the
engines' ``bist_fail`` outputs, the controller and the top's ``engine_fails`` registers, and the
top's 52 paths to the engines' other command pins. These are flop to flop at the core clock, and the
layout flow repairs them in ``func``.

The select's own paths, from ``bist_en_q`` in the engine and ``u_mbist.bist_en`` at the top, are timed
in neither mode now; ``shift`` times only their scan paths. The select rises with the BIST's start two
cycles before the first command and falls ten or more cycles after the last. On these layouts their
worst slacks before the change were setup +1.902 ns and hold +0.466 ns in the engine
(``u_collar3.mem_bist_wr_en`` and ``ld_s3_ready``), and setup +3.958 ns and hold +0.693 ns at the
top (``u_engine3/bist_en`` and ``u_history_collar.mem_bist_en``).

Flat timing
-----------

``make flat-timing`` reads ``constraints/bracken_trk/MODE.sdc`` with the engines linked to their own
netlists. Its ``func`` mode is the flow's, without the holds, and its ``mbist`` mode holds the top's
select at 1 (the engines' own registers are not named in the top's constraints). Its figures are the
same as before the change, with the same worst paths:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Violating endpoints
   * - ``func``
     - +0.150
     - +0.062
     - 0
   * - ``shift``
     - +1.264
     - +0.062
     - 0
   * - ``mbist``
     - +0.150
     - +0.062
     - 0
