Zeya-EPDCCH interface specification
===================================

Zeya-EPDCCH places DCI messages in the EPDCCH search spaces of four 20 MHz LTE-Advanced carriers, maps the channel
encoder's rate-matched bits onto the granted resource elements, and precodes each resource element (RE) for 16
antennas. This document specifies everything that is seen at the ports and in the ring registers, so that the block
can be verified from it. The frame structure is type 1 (FDD) with normal cyclic prefix.

We cite 3GPP TS 36.211 (Physical channels and modulation) and TS 36.213 (Physical layer procedures) by section.
The few figures that the testbench needs are typed in here.

.. contents::
   :local:

Conventions
-----------

* The core clock is ``clk`` (900 MHz). The configuration ring runs on ``ring_clk`` (50 MHz), asynchronous to
  ``clk``.
* Every link is valid/ready. A transfer happens at a rising edge of the link's clock where ``valid`` and ``ready``
  are both high. Once ``valid`` is high, it and the fields stay unchanged until the transfer. ``ready`` may depend on
  ``valid``.
* Fields of a link are undefined while its ``valid`` is low, and an RE lane's fields are undefined while its
  ``re_mask`` bit is low. Two fields are defined at every edge from the first after reset: ``gnt_kind`` and
  ``re_mask`` are 0 while their link's ``valid`` is low.
* A subframe is named by the frame number modulo 8 (``frame``) and the subframe number 0 to 9 (``subframe``). Its
  absolute index is ``t = 10 * frame + subframe`` (0 to 79), and ``t + 1`` wraps from 79 to 0.
* Numbers in the tables are decimal unless they carry a ``0x`` prefix.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``dci_valid``, ``dci_ready``
     - in, out
     - 1, 1
     - clk
     - DCI request and close link from the scheduler
   * - ``dci_close``
     - in
     - 1
     - clk
     - 1 for a close command, 0 for a DCI request
   * - ``dci_carrier``
     - in
     - 2
     - clk
     - carrier 0 to 3
   * - ``dci_frame``, ``dci_subframe``
     - in
     - 3, 4
     - clk
     - target subframe
   * - ``dci_ue``
     - in
     - 8
     - clk
     - UE context index
   * - ``dci_set``
     - in
     - 1
     - clk
     - EPDCCH set p
   * - ``dci_level``
     - in
     - 3
     - clk
     - aggregation level code: 0 to 4 for L = 1, 2, 4, 8, 16
   * - ``dci_beam``
     - in
     - 8
     - clk
     - beam of a localized EPDCCH
   * - ``gnt_valid``, ``gnt_ready``
     - out, in
     - 1, 1
     - clk
     - responses to the scheduler
   * - ``gnt_kind``
     - out
     - 2
     - clk
     - 0 grant, 1 block, 2 subframe mapped
   * - ``gnt_reason``
     - out
     - 3
     - clk
     - block reason (see `Block reasons`_), 0 otherwise
   * - ``gnt_carrier``, ``gnt_frame``, ``gnt_subframe``, ``gnt_ue``, ``gnt_set``, ``gnt_level``
     - out
     - 2, 3, 4, 8, 1, 3
     - clk
     - the request's fields, echoed
   * - ``gnt_slot``, ``gnt_index``
     - out
     - 2, 5
     - clk
     - handle of a grant: subframe slot and grant index
   * - ``gnt_ecce``
     - out
     - 5
     - clk
     - first ECCE of the granted candidate
   * - ``gnt_bits``
     - out
     - 11
     - clk
     - E, the number of coded bits of the grant
   * - ``cb_valid``, ``cb_ready``
     - in, out
     - 1, 1
     - clk
     - coded bits from the channel encoder
   * - ``cb_carrier``, ``cb_slot``, ``cb_index``
     - in
     - 2, 2, 5
     - clk
     - handle of the grant
   * - ``cb_last``
     - in
     - 1
     - clk
     - last beat of the grant
   * - ``cb_data``
     - in
     - 64
     - clk
     - bit i is coded bit ``64 * beat + i``
   * - ``bw_valid``, ``bw_ready``
     - in, out
     - 1, 1
     - clk
     - beam-weight writes
   * - ``bw_beam``, ``bw_word``, ``bw_last``, ``bw_data``
     - in
     - 8, 3, 1, 64
     - clk
     - beam, word m (antennas 2m and 2m+1), commit, weights
   * - ``re_valid``, ``re_ready``
     - out, in
     - 1, 1
     - clk
     - precoded REs to the front end
   * - ``re_mask``
     - out
     - 2
     - clk
     - lane enables, bit L for lane L
   * - ``re_addr0``, ``re_addr1``
     - out
     - 17, 17
     - clk
     - RE address of lane 0 and lane 1
   * - ``re_data``
     - out
     - 1024
     - clk
     - 16 antennas of I and Q for each lane
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_hop``, ``ring_in_addr``, ``ring_in_data``,
       ``ring_in_done``, ``ring_in_busy``
     - in
     - 1, 1, 2, 12, 32, 1, 1
     - ring_clk
     - ring frame from the previous node
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_hop``, ``ring_out_addr``, ``ring_out_data``,
       ``ring_out_done``, ``ring_out_busy``
     - out
     - 1, 1, 2, 12, 32, 1, 1
     - ring_clk
     - ring frame to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - K, K
     -
     - scan chains (K is given in the plan)

Every input is registered at the edge and every output comes from a register.

Configuration
-------------

The ring writes a shadow copy of the configuration of all four carriers. A write of ``COMMIT`` copies the whole
shadow into one of two configuration banks in the core and makes that bank the one in force. A subframe takes the
bank in force when it opens and keeps it until it has been mapped, so a commit never changes a subframe in flight.

A commit always fills the bank that is not in force. It waits until no subframe in flight uses that bank, copies the
shadow, and then makes it the bank in force. ``STATUS.commit_pending`` is set from the write of ``COMMIT`` until the
new bank is in force. While it is set, writes of ``COMMIT``, ``CTX_GO`` and the carrier registers are refused with
busy. The banks and the bank in force are undefined after power-up, so the configuration is committed once before
the first subframe.

Per carrier, the configuration holds:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Field
     - Range
     - Meaning
   * - ``cell_id``
     - 0 to 503
     - physical cell identity, gives the CRS shift ``v_shift = cell_id mod 6``
   * - ``crs_ports``
     - code 0, 1, 2
     - 1, 2 or 4 CRS antenna ports (code 3 counts as 4)
   * - ``start_symbol``
     - 0 to 7
     - EPDCCH start symbol; symbols below it form the legacy control region (1 to 4 in practice)
   * - ``base_prb``
     - 0 to 76
     - the EPDCCH region is the 24 PRB pairs ``base_prb`` to ``base_prb + 23``; region pair ``r`` is PRB
       ``base_prb + r``
   * - ``nzp_enable``, ``nzp_ports``, ``nzp_config``, ``nzp_isub``
     - 1, code 0 to 2, 0 to 19, 0 to 154
     - non-zero-power CSI-RS: 1 or 2 ports (code 0), 4 ports (1) or 8 ports (2 and 3), configuration, subframe
       configuration I_CSI-RS
   * - ``zp_bitmap``, ``zp_isub``
     - 10 bits, 0 to 154
     - zero-power CSI-RS: bit i marks four-port configuration i (0 to 9), subframe configuration
   * - ``cand[p][L]``
     - 0 to 8
     - number of EPDCCH candidates M of set p at level L (values 9 to 15 count as 8)
   * - ``dbeam[p][port]``
     - 0 to 255
     - beam of distributed set p for antenna port 107 or 109

UE contexts
~~~~~~~~~~~

Each set p has 256 UE contexts. A context holds the UE's C-RNTI (16 bits), the set's PRB pairs as a 24-bit bitmap
of the region, the set's type (localized or distributed), the set's scrambling identity ``n_id`` (0 to 503) and a
valid bit. A context is usable only if it is valid and its bitmap has exactly 2, 4 or 8 bits set. The set's N PRB
pairs are the set bits in increasing order, and set PRB index i names the i-th of them.

A context is written over the ring (``CTX_A``, ``CTX_B``, then ``CTX_GO``). ``STATUS.ctx_pending`` is set from the
write of ``CTX_GO`` until the context is in use with its new values. A request accepted after the pending bit has
cleared sees the new context. A request for that UE and set accepted while it is set sees the old context, the new
one, or a block with reason CONTEXT.

Subframes in flight
-------------------

Subframes open and close for all four carriers together. At most two subframes are open for scheduling and one more
is closed and being mapped. Each subframe in flight holds a slot, 0 to 2 (the lowest free one), which is part of a
grant's handle.

* A **request** for an open subframe is served. A request for the subframe after the newest opened one (the next
  subframe) opens it when fewer than two are open, and is then served. Any other request is blocked with reason
  SUBFRAME.
* A **close** for the oldest open subframe closes it. A close for the next subframe while none is open opens and
  closes it at once, with no grants. Any other close is blocked with reason CLOSE_ORDER.
* A close takes effect only once the previous closed subframe has been reported mapped. An allowed close that comes
  earlier is taken and held, and ``dci_ready`` stays low until it takes effect, so nothing after it is taken either. The
  close is answered in order as usual: a blocked close at once, an allowed one by its MAPPED response.
* When the mapped subframe's last RE has been accepted on ``re_*``, a response of kind MAPPED names it. Once that
  response has been transferred, the subframe has been reported mapped and its slot is free again.
* After a core reset, the first request or close may name any subframe.
* A subframe number of 10 to 15 is never open: a request for it is blocked with reason SUBFRAME and a close with
  reason CLOSE_ORDER.

Requests and closes are answered in the order in which they were accepted. MAPPED responses are inserted between
them when their mapping ends.

Search space and allocation
---------------------------

For a request on carrier c for subframe k (0 to 9) of set p at level L, the block takes the UE context of set p, the
candidate count ``M = cand[p][L]`` of the subframe's bank and ``N_ECCE = 4 N``, where N is the set's PRB-pair count.

The hash of TS 36.213 section 9.1.4 is ``Y(k) = (A * Y(k-1)) mod 65537`` with ``Y(-1) = RNTI``, ``A = 39827`` for
set 0 and ``A = 39829`` for set 1. Candidate m (m = 0 to M-1) starts at ECCE::

    f(m) = L * ((Y(k) + floor(m * N_ECCE / (L * M))) mod (N_ECCE / L))

and holds ECCEs ``f(m)`` to ``f(m) + L - 1``. If ``L > N_ECCE`` or M is 0, there is no candidate. A level code of
5 to 7 has no candidate either, and is echoed in the response. No carrier
indicator is used (b = 0).

ECCE n consists of four EREGs (TS 36.211 section 6.8A.1), j = 0 to 3:

* localized set: EREG ``(n mod 4) + 4 j`` in set PRB index ``floor(n / 4)``,
* distributed set: EREG ``floor(n / N) + 4 j`` in set PRB index ``(n + j * max(1, N / 4)) mod N``.

Each carrier keeps an occupancy bit for each of its 24 x 16 EREGs in each open subframe. A subframe opens with all
bits clear, except in subframes 0 and 5, where all 16 EREGs of every region pair whose PRB lies in 47 to 52 (the
centre six PRBs, which carry PBCH and the synchronization signals) are set, because the UE does not monitor
candidates there (TS 36.213 section 9.1.4).

A request takes the lowest m whose EREGs are all clear, sets them, and is granted. Requests take effect one after
another in the order of acceptance, so a request sees every grant made before it.

Block reasons
~~~~~~~~~~~~~

The first that applies is reported.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Condition
   * - 1
     - SUBFRAME
     - the request's subframe is neither open nor can be opened
   * - 2
     - CONTEXT
     - the UE context of the set is not usable
   * - 3
     - CAP
     - the carrier already holds 32 grants in the subframe
   * - 4
     - CANDIDATE
     - no candidate exists, or every candidate meets a set occupancy bit
   * - 5
     - CLOSE_ORDER
     - a close that is not allowed (see `Subframes in flight`_)

Grant response
~~~~~~~~~~~~~~

A grant carries the request's fields, the handle (slot and index, the grant's number 0 to 31 in its carrier and
subframe, in grant order), ``gnt_ecce = f(m)`` and ``gnt_bits = E``. E is twice the number of REs of the grant's
EREGs that are not skipped (see `Resource elements`_). A block carries the request's fields with ``gnt_slot``,
``gnt_index``, ``gnt_ecce`` and ``gnt_bits`` at 0. A MAPPED response and a blocked close carry frame and subframe,
with every other field at 0.

A grant's response is valid at most 10 cycles after its request was accepted, while ``gnt_ready`` is high.

Resource elements
-----------------

A PRB pair has 168 REs ``(k, l)``, subcarrier k = 0 to 11 and symbol l = 0 to 13. The 24 REs with l in {5, 6, 12,
13} and k in {0, 1, 5, 6, 10, 11} carry DMRS and are not counted. The other 144 are numbered in increasing order of
first k and then l, as position p = 0 to 143, and position p belongs to EREG ``p mod 16`` (TS 36.211 section
6.8A.1).

A position is skipped if any of these holds:

* ``l < start_symbol``,
* CRS (TS 36.211 section 6.10.1.2), with ``v = v_shift``:

  - 1 port: l in {0, 7} and ``k mod 6 = v mod 6``, or l in {4, 11} and ``k mod 6 = (v + 3) mod 6``;
  - 2 ports: l in {0, 4, 7, 11} and ``k mod 3 = v mod 3``;
  - 4 ports: l in {0, 1, 4, 7, 8, 11} and ``k mod 3 = v mod 3``;

* non-zero-power CSI-RS that is present in the subframe, on the REs of its configuration and port count,
* zero-power CSI-RS that is present in the subframe, on the four-port REs of every configuration marked in
  ``zp_bitmap``.

CSI-RS of configuration i is present in subframe t when ``(t - D) mod T = 0``, with T and D from I_CSI-RS (TS 36.211
section 6.10.5.3): I = 0 to 4 gives T = 5, D = I; 5 to 14 gives T = 10, D = I - 5; 15 to 34 gives T = 20, D = I -
15; 35 to 74 gives T = 40, D = I - 35; 75 to 154 gives T = 80, D = I - 75; higher values are never present. Its REs
are ``l = l0`` and ``l = l0 + 1`` in the subcarriers ``k0`` (1 or 2 ports), ``k0`` and ``k0 - 6`` (4 ports), or
``k0``, ``k0 - 6``, ``k0 - 1`` and ``k0 - 7`` (8 ports), where ``l0 = l' + 7 s`` and ``(k0, l', s)`` come from TS
36.211 table 6.10.5.2-1 (normal cyclic prefix):

.. list-table::
   :header-rows: 1

   * - Configuration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - (k0, l', s)
     - 9, 5, 0
     - 11, 2, 1
     - 9, 2, 1
     - 7, 2, 1
     - 9, 5, 1
     - 8, 5, 0
     - 10, 2, 1
     - 8, 2, 1
     - 6, 2, 1
     - 8, 5, 1
   * - Configuration
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
     - 19
   * - (k0, l', s)
     - 3, 5, 0
     - 2, 5, 0
     - 5, 2, 1
     - 4, 2, 1
     - 3, 2, 1
     - 2, 2, 1
     - 1, 2, 1
     - 0, 2, 1
     - 3, 5, 1
     - 2, 5, 1

Configurations 0 to 7 serve 8 ports and 0 to 9 serve 4 ports. A configuration outside these ranges for its port
count is used as written, with the subcarriers that fall inside the PRB. Configurations 20 to 31 mark no RE.

The REs of PBCH and the synchronization signals need no rule of their own: their pairs carry no grant in subframes
0 and 5.

Coded bits
----------

The encoder delivers each grant's E bits as ``ceil(E / 64)`` beats tagged with the grant's handle. The beats of a
grant are sent in order and back to back, the last one with ``cb_last`` set. Bits at or above E in the last beat are
ignored. Grants may be delivered in any order, also after their subframe has been closed.

The buffer keeps two halves per carrier, by the parity of t. A beat for a subframe of the same parity as the
subframe being mapped is taken but held until that subframe has been reported mapped, and ``cb_ready`` stays low
meanwhile. The encoder therefore
sends bits for the newer open subframe only after the MAPPED response of the older one. A beat whose handle names no
grant in flight is accepted and dropped.

The block scrambles the bits (TS 36.211 section 6.8A.2): ``s(i) = b(i) xor c(i)``, where c is the Gold sequence of
TS 36.211 section 7.2 with ``c_init = subframe * 512 + n_id``, started anew for each grant at i = 0.

Mapping and precoding
---------------------

After a close, the block maps every grant of the subframe, carrier by carrier, and sends each of their REs once on
``re_*``. The order of REs, and which lane carries an RE, is free; the front end writes each RE by its address.

The REs of a grant are its EREGs' positions that are not skipped. They are ordered by l, then by the absolute
subcarrier ``12 * (base_prb + r) + k`` (TS 36.211 section 6.8A.5). The j-th RE carries the scrambled bits
``s(2j)`` and ``s(2j+1)``, as the QPSK symbol ``((1 - 2 s(2j)) + i (1 - 2 s(2j+1))) / sqrt(2)`` (TS 36.211 section
7.1.2).

The beam of an RE is the request's beam for a localized set. For a distributed set it is ``dbeam[p][107]`` if
``floor(p_pos / 16)`` is even and ``dbeam[p][109]`` otherwise, where ``p_pos`` is the RE's position: each EREG's
REs alternate between ports 107 and 109 (TS 36.211 section 6.8A.5).

For antenna a (0 to 15), with the beam's weight ``wI + i wQ`` and the signs ``sI = 1 - 2 s(2j)`` and
``sQ = 1 - 2 s(2j+1)``::

    x_re = wI * sI - wQ * sQ
    x_im = wI * sQ + wQ * sI
    out  = saturate16(floor((x * 23170 + 16384) / 32768))

23170 is ``round(32768 / sqrt(2))`` and ``saturate16`` limits to -32768 and 32767.

RE output
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Contents
   * - ``re_addrL[16:15]``
     - carrier
   * - ``re_addrL[14:11]``
     - symbol l
   * - ``re_addrL[10:0]``
     - subcarrier ``12 * (base_prb + r) + k``, 0 to 1199
   * - ``re_data[512L + 32a + 15 : 512L + 32a]``
     - antenna a, ``out`` of ``x_re``, two's complement
   * - ``re_data[512L + 32a + 31 : 512L + 32a + 16]``
     - antenna a, ``out`` of ``x_im``

Beam weights
------------

A beam holds 16 complex weights, 16-bit I and Q in two's complement (Q1.15), as eight words of 64 bits. Word m holds
antenna 2m (I in bits 15:0, Q in 31:16) and antenna 2m+1 (I in 47:32, Q in 63:48).

Each ``bw_*`` transfer writes word ``bw_word`` of a staging register. A transfer with ``bw_last`` set also commits
all eight staged words to beam ``bw_beam`` at once; ``bw_ready`` stays low until the commit is done. A beam update is
therefore eight transfers in any order, the last with ``bw_last``.

Each PRB pair is precoded with one version of each of its beams. A subframe closed after a commit is done uses the
new weights throughout. A subframe closed before the commit is done may use the old or the new version, pair by
pair. A commit can wait for the mapping's beam loads, so ``bw_ready`` can stay low while ``re_ready`` is low.

Configuration ring
------------------

The ring is a daisy chain of nodes on ``ring_clk``. A node registers each frame at its input and passes it on from
its output register, two cycles after it arrived. A
node executes a frame that arrives with ``valid`` set, ``hop`` at 0 and neither ``done`` nor ``busy`` set. It
forwards every frame with ``hop`` decreased by one, modulo 4, so the frame reaches the ring master after four nodes.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Field
     - Meaning
   * - ``valid``
     - a frame is present
   * - ``write``
     - 1 write, 0 read
   * - ``hop``
     - nodes to pass before the target
   * - ``addr``
     - register word address
   * - ``data``
     - write data, or read data on the way back
   * - ``done``
     - set by the target when it has executed the frame
   * - ``busy``
     - set by the target when it refuses a write; the master sends it again

A read always completes and returns the register's value (0 for an unused address). A write is refused with busy
while ``STATUS.commit_pending`` or ``STATUS.ctx_pending`` is set for ``COMMIT``, ``CTX_GO`` and the carrier
registers, and while the core is in reset for ``COMMIT`` and ``CTX_GO``. Every other write completes.

Registers
~~~~~~~~~

Word addresses. Fields not listed read as 0 and ignore writes. All registers reset to 0 on a ring reset.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Address
     - Name
     - Fields
   * - 0x000
     - ID
     - read only, 0x45504443
   * - 0x001
     - STATUS
     - read only: [0] ``commit_pending``, [1] ``ctx_pending``, [2] core in reset, [3] bank in force
   * - 0x002
     - COMMIT
     - write: copy the shadow into the free bank (data ignored)
   * - 0x004
     - CTX_A
     - [15:0] RNTI, [24:16] ``n_id``, [25] distributed
   * - 0x005
     - CTX_B
     - [23:0] PRB bitmap of the region
   * - 0x006
     - CTX_GO
     - [7:0] UE, [8] set, [9] valid; a write sends the context with ``CTX_A`` and ``CTX_B`` to the core
   * - 0x010 + 8c
     - CELL
     - [8:0] ``cell_id``, [10:9] ``crs_ports``, [13:11] ``start_symbol``, [20:14] ``base_prb``
   * - 0x011 + 8c
     - CSI
     - [0] ``nzp_enable``, [2:1] ``nzp_ports``, [7:3] ``nzp_config``, [15:8] ``nzp_isub``, [25:16] ``zp_bitmap``
   * - 0x012 + 8c
     - ZPSUB
     - [7:0] ``zp_isub``
   * - 0x013 + 8c
     - CAND0
     - set 0: [3:0] M of L = 1, [7:4] L = 2, [11:8] L = 4, [15:12] L = 8, [19:16] L = 16
   * - 0x014 + 8c
     - CAND1
     - set 1, as CAND0
   * - 0x015 + 8c
     - DBEAM
     - [7:0] set 0 port 107, [15:8] set 0 port 109, [23:16] set 1 port 107, [31:24] set 1 port 109

Zero-power CSI-RS is present only when ``zp_bitmap`` is not zero.

Resets
------

Each domain's reset acts alone and leaves the other domain running. Each reset pin passes through a two-flop
synchronizer in its own domain, so it acts from the second rising edge of that clock after the pin changes. No port
accepts a transfer while the logic behind it is in reset: every ready of the domain is low, and ``gnt_valid``,
``re_valid`` or ``ring_out_valid`` is low.

A **core reset** drops every subframe in flight, all occupancy and grants, coded bits, the mapping in progress, the
REs in flight, the staged beam words and any commit waiting on ``bw_*``. It keeps the configuration banks and the bank
in force, the ring registers, the beam weights and the UE contexts, whose valid bits are cleared. A commit or context
write that the core had taken is either completed or dropped, and its pending bit clears. After the reset ends,
``dci_ready``, ``cb_ready`` and ``bw_ready`` rise within 600 cycles.

A **ring reset** drops the frames on the ring and returns the ring registers to 0. The core keeps running on the
banks already applied, and a commit or context write that the core had already taken still completes. A commit
still waiting for its bank is dropped.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - Two requests claiming the same EREGs in consecutive cycles
     - The second sees the first's grant, as if they came far apart.
   * - A request and the hash state update on one UE context
     - The request uses ``Y(k)`` of its subframe, as if every context had been updated when the subframe opened.
   * - A ring context write and a request or the hash state update on the same context
     - See `UE contexts`_. Once ``ctx_pending`` clears, the context holds the hash values of every open subframe,
       also one that opened while the write was in progress.
   * - A beam-weight commit and a load of that beam, or a PRB pair using it
     - Each pair uses one version of the beam (see `Beam weights`_).
   * - Grant record writes by the allocator and record reads for coded bits and for mapping
     - No effect on results; writes go first and reads wait.
   * - Coded bits of a grant arriving after its subframe is closed
     - Mapping waits at the grant's first RE until its last beat has been taken, then uses the bits.
   * - Two grants sharing a 64-bit word of the coded-bit buffer
     - Both grants' bits are kept, in either order of delivery.
   * - Coded bits for the open subframe that shares its buffer half with the subframe being mapped
     - The beat is held, and the link stalls, until the MAPPED response.
   * - A commit while subframes are in flight
     - Subframes in flight keep their bank. The commit waits for the bank that is not in force to be free.
   * - A request and a close in consecutive cycles
     - Taken in order of acceptance.
   * - A commit and a context write, or two of either
     - The second is refused with busy until the first has completed.
