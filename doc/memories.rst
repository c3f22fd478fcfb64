Memory map of the rebanked macros
=================================

The memory release that the block closes on withdraws the ``fakeram_256x128`` shape. The setup step of the flow makes
a run-time copy of the installed ASAP7 platform without that macro and changes nothing else, so it can't enter a
netlist or a layout. Every former 256x128 is replaced by two ``fakeram_256x64`` side by side: same 256 words, one macro
for each half of the word, both read and written together at one address.

The table has one row for each former macro, 16 in the banks and one at the top. Each replacement is named by its full
path as the top's netlist and layout name it: the bank instance, then the macro as the bank's netlist names it. The
synthesized netlists keep the RTL's wrapper in the macro's name, so ``u_tag_ram0.u_macro`` is the macro ``u_macro``
inside the wrapper ``u_tag_ram0`` of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Former 256x128
     - Held
     - Bits 63:0 of the former word
     - Bits 127:64 of the former word
   * - ``u_bank0`` tags, ways 0 to 3
     - tags, states, PLRU shares
     - ``u_bank0/u_tag_ram0.u_macro``, ways 0 and 1
     - ``u_bank0/u_tag_ram1.u_macro``, ways 2 and 3
   * - ``u_bank0`` tags, ways 4 to 7
     - tags, states, PLRU shares
     - ``u_bank0/u_tag_ram2.u_macro``, ways 4 and 5
     - ``u_bank0/u_tag_ram3.u_macro``, ways 6 and 7
   * - ``u_bank0`` sharers, ways 0 to 3
     - sharer vectors
     - ``u_bank0/u_sharer_ram0.u_macro``, ways 0 and 1
     - ``u_bank0/u_sharer_ram1.u_macro``, ways 2 and 3
   * - ``u_bank0`` sharers, ways 4 to 7
     - sharer vectors
     - ``u_bank0/u_sharer_ram2.u_macro``, ways 4 and 5
     - ``u_bank0/u_sharer_ram3.u_macro``, ways 6 and 7
   * - ``u_bank1`` tags, ways 0 to 3
     - tags, states, PLRU shares
     - ``u_bank1/u_tag_ram0.u_macro``, ways 0 and 1
     - ``u_bank1/u_tag_ram1.u_macro``, ways 2 and 3
   * - ``u_bank1`` tags, ways 4 to 7
     - tags, states, PLRU shares
     - ``u_bank1/u_tag_ram2.u_macro``, ways 4 and 5
     - ``u_bank1/u_tag_ram3.u_macro``, ways 6 and 7
   * - ``u_bank1`` sharers, ways 0 to 3
     - sharer vectors
     - ``u_bank1/u_sharer_ram0.u_macro``, ways 0 and 1
     - ``u_bank1/u_sharer_ram1.u_macro``, ways 2 and 3
   * - ``u_bank1`` sharers, ways 4 to 7
     - sharer vectors
     - ``u_bank1/u_sharer_ram2.u_macro``, ways 4 and 5
     - ``u_bank1/u_sharer_ram3.u_macro``, ways 6 and 7
   * - ``u_bank2`` tags, ways 0 to 3
     - tags, states, PLRU shares
     - ``u_bank2/u_tag_ram0.u_macro``, ways 0 and 1
     - ``u_bank2/u_tag_ram1.u_macro``, ways 2 and 3
   * - ``u_bank2`` tags, ways 4 to 7
     - tags, states, PLRU shares
     - ``u_bank2/u_tag_ram2.u_macro``, ways 4 and 5
     - ``u_bank2/u_tag_ram3.u_macro``, ways 6 and 7
   * - ``u_bank2`` sharers, ways 0 to 3
     - sharer vectors
     - ``u_bank2/u_sharer_ram0.u_macro``, ways 0 and 1
     - ``u_bank2/u_sharer_ram1.u_macro``, ways 2 and 3
   * - ``u_bank2`` sharers, ways 4 to 7
     - sharer vectors
     - ``u_bank2/u_sharer_ram2.u_macro``, ways 4 and 5
     - ``u_bank2/u_sharer_ram3.u_macro``, ways 6 and 7
   * - ``u_bank3`` tags, ways 0 to 3
     - tags, states, PLRU shares
     - ``u_bank3/u_tag_ram0.u_macro``, ways 0 and 1
     - ``u_bank3/u_tag_ram1.u_macro``, ways 2 and 3
   * - ``u_bank3`` tags, ways 4 to 7
     - tags, states, PLRU shares
     - ``u_bank3/u_tag_ram2.u_macro``, ways 4 and 5
     - ``u_bank3/u_tag_ram3.u_macro``, ways 6 and 7
   * - ``u_bank3`` sharers, ways 0 to 3
     - sharer vectors
     - ``u_bank3/u_sharer_ram0.u_macro``, ways 0 and 1
     - ``u_bank3/u_sharer_ram1.u_macro``, ways 2 and 3
   * - ``u_bank3`` sharers, ways 4 to 7
     - sharer vectors
     - ``u_bank3/u_sharer_ram2.u_macro``, ways 4 and 5
     - ``u_bank3/u_sharer_ram3.u_macro``, ways 6 and 7
   * - Top retry list
     - parked requests
     - ``u_retry_ram_low.u_macro``, word bits 63:0
     - ``u_retry_ram_high.u_macro``, word bits 127:64

That is 17 former macros and 34 replacements. With the four ``fakeram_32x46`` payload macros
(``u_bank0/u_payload_ram.u_macro`` to ``u_bank3/u_payload_ram.u_macro``), which the release keeps, the block holds 38
macros.

Word k of the tag and sharer groups holds ways 2k and 2k + 1 of the set, laid out as follows:

- Tag word k (``u_tag_ram<k>``): way 2k in bits 29:0 and way 2k + 1 in bits 59:30, each as its state (2 bits) above its
  28-bit tag. Bits 62:60 hold the word's part of the set's pseudo-LRU tree. Bit 60 is leaf k, and bits 61 and 62 are
  shares of the middle node and the root above it, each node being the XOR of its shares over the words below it.
  Bit 63 is written 0.
- Sharer word k (``u_sharer_ram<k>``): the 32-bit vector of way 2k in bits 31:0 and of way 2k + 1 in bits 63:32.
- Retry list: the 128-bit parked word, its low half in ``u_retry_ram_low.u_macro`` and its high half in
  ``u_retry_ram_high.u_macro``.

No 256x128 stands in any netlist, DEF or GDS of either level. ``make check-targets`` runs
``scripts/check_no_256x128.sh`` on each level's synthesized and routed netlists, its routed DEF and its GDS (the top's
GDS with the banks merged in), and fails on any line that names the shape. It passed on every one of them in runs
``signoff-2`` and ``signoff-3``. The check is seen to fail on ``tests/cases/netlist_with_256x128.v``.

The two halves of a former tag or sharer word are no longer read by one access, so the tag compare now gathers from
four macros instead of two in the same read cycle, and the hit way's sharer word lives in one of four macros instead
of one of two. The plan's pipeline already reads only the hit way's sharer macro, so the rebank costs no cycle.
