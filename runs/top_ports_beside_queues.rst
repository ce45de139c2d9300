Top sub-core pins beside the queue macros
=========================================

Each port strip holds one ``fakeregfile_64x64`` queue, placed level with the band against the die
edge. The first placements put the two ports of a strip in one block of pins, 2 x 44 um around the
middle of the band, so that the queue stood right behind about 200 of the pins. The queue
obstructs M1 to M4, and the pins' wires on M4 had to climb over it or around it. The global route
of a copy of the placement showed the crowding at the die edges:

.. code-block:: text

   [INFO GRT-9041] The design will route. ... The tightest area, (1.1, 145.9) (3.4, 148.2) um,
   asks for 121% of what detailed routing fills with ease; ... what passes 115% adds up to 184
   tracks, 16 gcell edges lack tracks.

The ports are now placed one north and one south of the strip's queue, clear of its halo
(``sc0`` and ``sc2`` north, ``sc1`` and ``sc3`` south), so that no pin faces a macro edge. The
request data then enter the strip above and below the queue and run into the band on M4 and M6.

.. list-table::
   :header-rows: 1

   * - Pins
     - Tracks over 115%
     - Edges short of tracks
     - Tightest area
     - WNS (ps)
     - Hold (ps)
   * - Around the queue
     - 184
     - 16
     - 121% at the west edge
     - 41.2
     - 27.3
   * - North and south of the queue
     - 0
     - 0
     - 108% in the band's middle
     - 62.8
     - 25.2

The tightest area is now the middle of the band, where the request buses of both strips meet.
That is the crowding which the band height of 56 um was planned for, and at 108% it routes without
a wider band. Only a detailed route will confirm it.
