Repeatable GDS streams
======================

A rebuild of both levels from a clean build folder at commit e205d20 gave the
same placed and final DEFs, byte for byte, as the build before it, but GDS
files that differed. The release's view checksums need a stream that a
rebuild gives again.

Cause
-----

The tile's final DEF was streamed twice with the flow's merge, a minute apart,
and ``scripts/gds_stream.py compare`` read the two streams record by record:

.. code-block:: text

   gds_stream: 5280698 and 5280698 records
   gds_stream: 1 BGNLIB records differ
   gds_stream: 234 BGNSTR records differ
   gds_stream: FAIL, the streams differ in their dates alone

The stream of record at that commit compared with a fresh one the same way.
The stream writer stamps the library and each of the 234 structures with the
time of writing. Every shape, layer, name, reference and property record was
equal.

Fix
---

After the merge of each level, ``scripts/gds_stream.py clear-dates`` sets the
date fields of the BGNLIB and BGNSTR records to zero, as stream writers do when
they are told to leave out time stamps. No other byte changes. With the dates
of both test streams cleared, the comparison passed:

.. code-block:: text

   gds_stream: cleared the dates of 235 records in t1.gds
   gds_stream: cleared the dates of 235 records in t2.gds
   gds_stream: 5280698 and 5280698 records
   gds_stream: PASS, the streams are identical record by record

A copy with one coordinate bit changed failed as it should:

.. code-block:: text

   gds_stream: 1 XY records differ
   gds_stream: FAIL, the streams differ in shapes or structure

The top merges the tile's stream as its macro, so its dates are cleared in the
same way, and a new tile stream gives a new top stream only when a shape of the
tile changes.

Rebuild
-------

The release build ran ``make signoff`` from a clean checkout of commit 58ad768
with an empty build folder and the thread counts pinned at 4. Its final DEFs are byte-identical to those
of the build of commit e205d20. The streams of that earlier build, with their
dates cleared by the same script, are byte-identical to the new ones at both
levels, so the earlier difference was the dates alone there too:

=============  ==============  ==================================================================
Level          Date records    SHA-256 of both streams
=============  ==============  ==================================================================
``attn_tile``  235             ``f712f86b123990ec764eb8bbcf053cb453da0d610ef82cb5c65d4f070666a5fc``
``attn_top``   273             ``0b5e00db552409f81eca875d56bb7e1eeeec7e528751641638f8d4fc07bf4a1b``
=============  ==============  ==================================================================
