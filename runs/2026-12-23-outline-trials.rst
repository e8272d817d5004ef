Outline trials: walker size against the band's middle cut
=========================================================

When the outline joined the locked limits, the walker had to grow from a 13,501 um2 core (57.2% on its final layout) to
about 14,577 um2, the area that its measured cells, taps and macros need at 53%. The walker can grow in width, in height or
both, and each choice moves the top: a wider walker makes the top longer, a taller one makes it taller with the same band.
We judged the choices at the top's global route, since the band's middle cut is what set the top's height before.

Each trial was a scratch copy of the repository at commit eac42e8 with only the walker's die and macro origins and the top's
die changed. The walker's floorplan stage ran on its synthesis of that commit, an abstract of that floorplan stood in for the
walker at the top, and the top ran from synthesis through global route with the walker's timing views of walker sign-off 6.
The top's end columns were cut from 22 to about 16 um where the die would else pass the 122,000 um2 goal.

===========================  ===================  ==============  ==========  =================  ===============
walker die (um)              top die (um)         top area        middle cut  edges over         setup at global
                                                  (um2)           use         adjusted capacity  route (ps)
===========================  ===================  ==============  ==========  =================  ===============
137.16 x 110.16, wider       616.6 x 196.3        121,039         65%         19                 +68.0
127.17 x 118.80, taller      588.8 x 204.94       120,669         67%         40                 +90.3
132.03 x 114.48, both        604.0 x 200.62       121,174         69%         14                 +12.1
===========================  ===================  ==============  ==========  =================  ===============

The middle cut counted 1,845, 1,839 and 1,884 nets. Every edge over the adjusted capacity had free tracks, and none was over
the real capacity. They lie near the south pins just east of the register files, as in top sign-off 7, not at the middle.

We chose the wider walker: it leaves the middle cut with the most room, keeps the die height and band of the first layout,
and its die of 15,110 um2 sits inside the walker's goal of 14,800 to 15,400 um2. The top is 3.14 to 1 instead of 3 to 1,
because the walker row grew by 40 um and the end columns could give back only 12 of them within the area goal.

On the final walker and the new RTL, the top's global route (``make top-groute``, layout of the outline commit) gives
1,772 nets across the middle cut at 61% of its usable tracks, and 23 gcell edges over the adjusted capacity, all with free
tracks.

Not run: detailed routing or sign-off of the two outlines not chosen.
