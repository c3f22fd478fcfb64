Memory map of the rebanked macros
=================================

The memory release that the block closes on withdraws the ``fakeram_256x128`` shape. The setup step of the flow makes
a run-time copy of the installed ASAP7 platform without that macro and changes nothing else, so it can't enter a
netlist or a layout. Every former 256x128 is replaced by two ``fakeram_256x64`` side by side: same 256 words, one macro
for each half of the word, both read and written together at one address.

.. list-table::
   :header-rows: 1
   :widths: 18 20 32 30

   * - Former 256x128
     - Held
     - Replacement (instance, with its ``u_macro``)
     - Word of the replacement
   * - Tags, ways 0 to 3 (each bank)
     - tags, states, PLRU
     - ``u_bankN/u_tag_ram0``, ``u_bankN/u_tag_ram1``
     - ways 0 and 1; ways 2 and 3
   * - Tags, ways 4 to 7 (each bank)
     - tags, states, PLRU
     - ``u_bankN/u_tag_ram2``, ``u_bankN/u_tag_ram3``
     - ways 4 and 5; ways 6 and 7
   * - Sharers, ways 0 to 3 (each bank)
     - sharer vectors
     - ``u_bankN/u_sharer_ram0``, ``u_bankN/u_sharer_ram1``
     - ways 0 and 1; ways 2 and 3
   * - Sharers, ways 4 to 7 (each bank)
     - sharer vectors
     - ``u_bankN/u_sharer_ram2``, ``u_bankN/u_sharer_ram3``
     - ways 4 and 5; ways 6 and 7
   * - Retry list (top)
     - parked requests
     - ``u_retry_ram_low``, ``u_retry_ram_high``
     - word bits 63:0; word bits 127:64

``N`` is 0 to 3, so the four banks hold 16 former macros and the top one: 17 withdrawn, 34 replacements. With the
four ``fakeram_32x46`` payload macros (``u_bankN/u_payload_ram``), which the release keeps, the block holds 38 macros.

The two halves of a former tag or sharer word are no longer read by one access, so the tag compare now gathers from
four macros instead of two in the same read cycle, and the hit way's sharer word lives in one of four macros instead
of one of two. The plan's pipeline already reads only the hit way's sharer macro, so the rebank costs no cycle.
