events-2: timed bench events with the clock gates of release 1.4
================================================================

The event logs of ``tests/events`` were recorded on the RTL of commit
167f5e9 (the function of release 1.3 in the main line, before any gate, in
a separate work tree) and on the gated RTL of release 1.4 (commit 1fbdc24,
whose RTL is that of be4380b), and compared with ``make -C tests/events
compare``:

.. code-block:: text

   same power-1.events: 18 events in the same steps
   same power-2.events: 18 events in the same steps
   same ack_fall-1.events: 20 events in the same steps
   same reset_clk-1.events: 14 events in the same steps
   same reset_hclk-1.events: 14 events in the same steps
   same registers-1.events: 28 events in the same steps
   EVENTS PASS: 112 events in 6 logs land in the same steps

The six logs are identical byte for byte, so every event also keeps its
cycle. The gates change no step of the schedule, as the equal figures of the
bench (2,037 cycles a block, a loop turn of 1,081) also show.
