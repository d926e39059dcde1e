Top netlist against its RTL (top-place-10)
==========================================

The slice's rtl check had failed because synthesis mapped the slice's
unpacked arrays as memories and renamed their registers (74706b3 packed
them). The top also declares unpacked arrays: the completion unit's ``tag``,
the live-line table's ``slot_tag``, ``slot_request``, ``request_line`` and
``eviction_line``, the egress result ``queue``, the snoop arbiter's
``buffer`` and the splitter's ``index``. We built the top on the placed
slice's views and ran the check on the placed database to see whether the
same fault is there.

Commands, from a clean top build folder (3 threads)::

    make slice-placed-views SLICE_THREADS=4
    make top-place TOP_SLICE_DIR=build/snoop_slice/placed_views TOP_CORES=3
    signoff run <copy of the top's configuration> --only rtl -j 4 -v

The copy differs from the top's configuration only in its ``odb``
(``results/3_place.odb``) and in the slice's LEF and Liberty, which point at
the placed views, because the routed slice has not been rebuilt since 74706b3.

The check passes::

    PASS  rtl          6 of 6 items passed, 51 s
            pass ports: the same port bits as the RTL
            pass outputs: 1417 of 1417 outputs proved equal to the RTL
            pass registers: 11779 of 11779 registers' next states proved equal to the RTL
            pass clocks: 11770 of 11770 registers' clocks and edges proved equal to the RTL
            pass resets: 11770 of 11770 registers' resets and sets proved equal to the RTL
            pass macros: 1786 of 1786 macro inputs proved equal to the RTL
            note: compared only with scan_enable = 0

No point rests on random runs. The same check on the synthesized top
(``1_synth.odb``) gives the same counts.

The top's arrays carry no register of their own. Each entry is a register
declared inside a generate loop behind its own clock gate, and the array is
only a view of those registers for the read muxes, so synthesis keeps one
named register for each entry and bit (``u_completion_unit.tag_entry[3].value``,
``u_live_line_table.request_entry[2].line``). The splitter's ``index`` is a
variable of the lowest-free-slot function and holds no state. The top's RTL
therefore stays as it is.

From the flow's log after the placement repair::

    [INFO RSZ-0094] Found 357 endpoints with setup violations.
    final |  3 | 124 | 23 | 11 | 22 | +0.0% |  -3.459 | ... | u_egress.mem_wr_command\[33\]$_DFF_P_/D
    worst slack max -3.96
    tns max -6.46
    worst slack min -14.20

Before the repair the worst path ran from ``u_egress.request_lookup_index``
through the live-line table's request-line mux and the wrap adder of the
fragment's line to ``mem_wr_command[33]`` (-236.1 ps). This path has not been analysed further. Synthesis gives 38,644
cells, and the placed top holds 49,525 standard cells and 13 macros.

Not checked: scan mode (scan outputs are not compared), and the routed top.
