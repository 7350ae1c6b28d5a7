# Rev B migration pins on the north edge, layer M5, from west to east
# written by eco/pin_order.py
index	edge	layer	group	pin
0	north	M5	input	mig_in_data[0]
1	north	M5	input	mig_in_data[1]
2	north	M5	input	mig_in_data[2]
3	north	M5	input	mig_in_data[3]
4	north	M5	input	mig_in_data[4]
5	north	M5	input	mig_in_data[5]
6	north	M5	input	mig_in_data[6]
7	north	M5	input	mig_in_data[7]
8	north	M5	input	mig_in_data[8]
9	north	M5	input	mig_in_data[9]
10	north	M5	input	mig_in_data[10]
11	north	M5	input	mig_in_data[11]
12	north	M5	input	mig_in_data[12]
13	north	M5	input	mig_in_data[13]
14	north	M5	input	mig_in_data[14]
15	north	M5	input	mig_in_data[15]
16	north	M5	input	mig_in_data[16]
17	north	M5	input	mig_in_data[17]
18	north	M5	input	mig_in_data[18]
19	north	M5	input	mig_in_data[19]
20	north	M5	input	mig_in_data[20]
21	north	M5	input	mig_in_data[21]
22	north	M5	input	mig_in_data[22]
23	north	M5	input	mig_in_data[23]
24	north	M5	input	mig_in_data[24]
25	north	M5	input	mig_in_data[25]
26	north	M5	input	mig_in_data[26]
27	north	M5	input	mig_in_data[27]
28	north	M5	input	mig_in_data[28]
29	north	M5	input	mig_in_data[29]
30	north	M5	input	mig_in_data[30]
31	north	M5	input	mig_in_data[31]
32	north	M5	input	mig_in_data[32]
33	north	M5	input	mig_in_data[33]
34	north	M5	input	mig_in_data[34]
35	north	M5	input	mig_in_data[35]
36	north	M5	input	mig_in_data[36]
37	north	M5	input	mig_in_data[37]
38	north	M5	input	mig_in_data[38]
39	north	M5	input	mig_in_data[39]
40	north	M5	input	mig_in_data[40]
41	north	M5	input	mig_in_data[41]
42	north	M5	input	mig_in_data[42]
43	north	M5	input	mig_in_data[43]
44	north	M5	input	mig_in_data[44]
45	north	M5	input	mig_in_data[45]
46	north	M5	input	mig_in_data[46]
47	north	M5	input	mig_in_data[47]
48	north	M5	input	mig_in_data[48]
49	north	M5	input	mig_in_data[49]
50	north	M5	input	mig_in_data[50]
51	north	M5	input	mig_in_data[51]
52	north	M5	input	mig_in_data[52]
53	north	M5	input	mig_in_data[53]
54	north	M5	input	mig_in_data[54]
55	north	M5	input	mig_in_data[55]
56	north	M5	input	mig_in_data[56]
57	north	M5	input	mig_in_data[57]
58	north	M5	input	mig_in_data[58]
59	north	M5	input	mig_in_data[59]
60	north	M5	input	mig_in_data[60]
61	north	M5	input	mig_in_data[61]
62	north	M5	input	mig_in_data[62]
63	north	M5	input	mig_in_data[63]
64	north	M5	input	mig_in_data[64]
65	north	M5	input	mig_in_data[65]
66	north	M5	input	mig_in_data[66]
67	north	M5	input	mig_in_data[67]
68	north	M5	input	mig_in_data[68]
69	north	M5	input	mig_in_data[69]
70	north	M5	input	mig_in_data[70]
71	north	M5	input	mig_in_data[71]
72	north	M5	input	mig_in_data[72]
73	north	M5	input	mig_in_data[73]
74	north	M5	input	mig_in_data[74]
75	north	M5	input	mig_in_data[75]
76	north	M5	input	mig_in_data[76]
77	north	M5	input	mig_in_data[77]
78	north	M5	input	mig_in_data[78]
79	north	M5	input	mig_in_data[79]
80	north	M5	input	mig_in_data[80]
81	north	M5	input	mig_in_data[81]
82	north	M5	input	mig_in_data[82]
83	north	M5	input	mig_in_data[83]
84	north	M5	input	mig_in_data[84]
85	north	M5	input	mig_in_data[85]
86	north	M5	input	mig_in_data[86]
87	north	M5	input	mig_in_data[87]
88	north	M5	input	mig_in_data[88]
89	north	M5	input	mig_in_data[89]
90	north	M5	input	mig_in_data[90]
91	north	M5	input	mig_in_data[91]
92	north	M5	input	mig_in_data[92]
93	north	M5	input	mig_in_data[93]
94	north	M5	input	mig_in_data[94]
95	north	M5	input	mig_in_data[95]
96	north	M5	input	mig_in_data[96]
97	north	M5	input	mig_in_data[97]
98	north	M5	input	mig_in_data[98]
99	north	M5	input	mig_in_data[99]
100	north	M5	input	mig_in_data[100]
101	north	M5	input	mig_in_data[101]
102	north	M5	input	mig_in_data[102]
103	north	M5	input	mig_in_data[103]
104	north	M5	input	mig_in_data[104]
105	north	M5	input	mig_in_data[105]
106	north	M5	input	mig_in_data[106]
107	north	M5	input	mig_in_data[107]
108	north	M5	input	mig_in_data[108]
109	north	M5	input	mig_in_data[109]
110	north	M5	input	mig_in_data[110]
111	north	M5	input	mig_in_data[111]
112	north	M5	input	mig_in_data[112]
113	north	M5	input	mig_in_data[113]
114	north	M5	input	mig_in_data[114]
115	north	M5	input	mig_in_data[115]
116	north	M5	input	mig_in_data[116]
117	north	M5	input	mig_in_data[117]
118	north	M5	input	mig_in_data[118]
119	north	M5	input	mig_in_data[119]
120	north	M5	input	mig_in_data[120]
121	north	M5	input	mig_in_data[121]
122	north	M5	input	mig_in_data[122]
123	north	M5	input	mig_in_data[123]
124	north	M5	input	mig_in_data[124]
125	north	M5	input	mig_in_data[125]
126	north	M5	input	mig_in_data[126]
127	north	M5	input	mig_in_data[127]
128	north	M5	input	mig_in_data[128]
129	north	M5	input	mig_in_data[129]
130	north	M5	input	mig_in_data[130]
131	north	M5	input	mig_in_data[131]
132	north	M5	input	mig_in_data[132]
133	north	M5	input	mig_in_data[133]
134	north	M5	input	mig_in_data[134]
135	north	M5	input	mig_in_data[135]
136	north	M5	input	mig_in_data[136]
137	north	M5	input	mig_in_data[137]
138	north	M5	input	mig_in_data[138]
139	north	M5	input	mig_in_data[139]
140	north	M5	input	mig_in_data[140]
141	north	M5	input	mig_in_data[141]
142	north	M5	input	mig_in_data[142]
143	north	M5	input	mig_in_data[143]
144	north	M5	input	mig_in_data[144]
145	north	M5	input	mig_in_data[145]
146	north	M5	input	mig_in_data[146]
147	north	M5	input	mig_in_data[147]
148	north	M5	input	mig_in_data[148]
149	north	M5	input	mig_in_data[149]
150	north	M5	input	mig_in_data[150]
151	north	M5	input	mig_in_data[151]
152	north	M5	input	mig_in_data[152]
153	north	M5	input	mig_in_data[153]
154	north	M5	input	mig_in_data[154]
155	north	M5	input	mig_in_data[155]
156	north	M5	input	mig_in_data[156]
157	north	M5	input	mig_in_data[157]
158	north	M5	input	mig_in_data[158]
159	north	M5	input	mig_in_data[159]
160	north	M5	input	mig_in_data[160]
161	north	M5	input	mig_in_data[161]
162	north	M5	input	mig_in_data[162]
163	north	M5	input	mig_in_data[163]
164	north	M5	input	mig_in_data[164]
165	north	M5	input	mig_in_data[165]
166	north	M5	input	mig_in_data[166]
167	north	M5	input	mig_in_data[167]
168	north	M5	input	mig_in_data[168]
169	north	M5	input	mig_in_data[169]
170	north	M5	input	mig_in_data[170]
171	north	M5	input	mig_in_data[171]
172	north	M5	input	mig_in_data[172]
173	north	M5	input	mig_in_data[173]
174	north	M5	input	mig_in_data[174]
175	north	M5	input	mig_in_data[175]
176	north	M5	input	mig_in_data[176]
177	north	M5	input	mig_in_data[177]
178	north	M5	input	mig_in_data[178]
179	north	M5	input	mig_in_data[179]
180	north	M5	input	mig_in_data[180]
181	north	M5	input	mig_in_data[181]
182	north	M5	input	mig_in_data[182]
183	north	M5	input	mig_in_data[183]
184	north	M5	input	mig_in_data[184]
185	north	M5	input	mig_in_data[185]
186	north	M5	input	mig_in_data[186]
187	north	M5	input	mig_in_data[187]
188	north	M5	input	mig_in_data[188]
189	north	M5	input	mig_in_data[189]
190	north	M5	input	mig_in_data[190]
191	north	M5	input	mig_in_data[191]
192	north	M5	input	mig_in_data[192]
193	north	M5	input	mig_in_data[193]
194	north	M5	input	mig_in_data[194]
195	north	M5	input	mig_in_data[195]
196	north	M5	input	mig_in_data[196]
197	north	M5	input	mig_in_data[197]
198	north	M5	input	mig_in_data[198]
199	north	M5	input	mig_in_data[199]
200	north	M5	input	mig_in_data[200]
201	north	M5	input	mig_in_data[201]
202	north	M5	input	mig_in_data[202]
203	north	M5	input	mig_in_data[203]
204	north	M5	input	mig_in_data[204]
205	north	M5	input	mig_in_data[205]
206	north	M5	input	mig_in_data[206]
207	north	M5	input	mig_in_data[207]
208	north	M5	input	mig_in_data[208]
209	north	M5	input	mig_in_data[209]
210	north	M5	input	mig_in_data[210]
211	north	M5	input	mig_in_data[211]
212	north	M5	input	mig_in_data[212]
213	north	M5	input	mig_in_data[213]
214	north	M5	input	mig_in_data[214]
215	north	M5	input	mig_in_data[215]
216	north	M5	input	mig_in_data[216]
217	north	M5	input	mig_in_data[217]
218	north	M5	input	mig_in_data[218]
219	north	M5	input	mig_in_data[219]
220	north	M5	input	mig_in_data[220]
221	north	M5	input	mig_in_data[221]
222	north	M5	input	mig_in_data[222]
223	north	M5	input	mig_in_data[223]
224	north	M5	input	mig_in_data[224]
225	north	M5	input	mig_in_data[225]
226	north	M5	input	mig_in_data[226]
227	north	M5	input	mig_in_data[227]
228	north	M5	input	mig_in_data[228]
229	north	M5	input	mig_in_data[229]
230	north	M5	input	mig_in_data[230]
231	north	M5	input	mig_in_data[231]
232	north	M5	input	mig_in_data[232]
233	north	M5	input	mig_in_data[233]
234	north	M5	input	mig_in_data[234]
235	north	M5	input	mig_in_data[235]
236	north	M5	input	mig_in_data[236]
237	north	M5	input	mig_in_data[237]
238	north	M5	input	mig_in_data[238]
239	north	M5	input	mig_in_data[239]
240	north	M5	input	mig_in_data[240]
241	north	M5	input	mig_in_data[241]
242	north	M5	input	mig_in_data[242]
243	north	M5	input	mig_in_data[243]
244	north	M5	input	mig_in_data[244]
245	north	M5	input	mig_in_data[245]
246	north	M5	input	mig_in_data[246]
247	north	M5	input	mig_in_data[247]
248	north	M5	input	mig_in_data[248]
249	north	M5	input	mig_in_data[249]
250	north	M5	input	mig_in_data[250]
251	north	M5	input	mig_in_data[251]
252	north	M5	input	mig_in_data[252]
253	north	M5	input	mig_in_data[253]
254	north	M5	input	mig_in_data[254]
255	north	M5	input	mig_in_data[255]
256	north	M5	input	mig_in_valid
257	north	M5	input	mig_in_ready
258	north	M5	input	mig_in_credit
259	north	M5	output	mig_out_valid
260	north	M5	output	mig_out_ready
261	north	M5	output	mig_out_credit
262	north	M5	output	mig_out_data[0]
263	north	M5	output	mig_out_data[1]
264	north	M5	output	mig_out_data[2]
265	north	M5	output	mig_out_data[3]
266	north	M5	output	mig_out_data[4]
267	north	M5	output	mig_out_data[5]
268	north	M5	output	mig_out_data[6]
269	north	M5	output	mig_out_data[7]
270	north	M5	output	mig_out_data[8]
271	north	M5	output	mig_out_data[9]
272	north	M5	output	mig_out_data[10]
273	north	M5	output	mig_out_data[11]
274	north	M5	output	mig_out_data[12]
275	north	M5	output	mig_out_data[13]
276	north	M5	output	mig_out_data[14]
277	north	M5	output	mig_out_data[15]
278	north	M5	output	mig_out_data[16]
279	north	M5	output	mig_out_data[17]
280	north	M5	output	mig_out_data[18]
281	north	M5	output	mig_out_data[19]
282	north	M5	output	mig_out_data[20]
283	north	M5	output	mig_out_data[21]
284	north	M5	output	mig_out_data[22]
285	north	M5	output	mig_out_data[23]
286	north	M5	output	mig_out_data[24]
287	north	M5	output	mig_out_data[25]
288	north	M5	output	mig_out_data[26]
289	north	M5	output	mig_out_data[27]
290	north	M5	output	mig_out_data[28]
291	north	M5	output	mig_out_data[29]
292	north	M5	output	mig_out_data[30]
293	north	M5	output	mig_out_data[31]
294	north	M5	output	mig_out_data[32]
295	north	M5	output	mig_out_data[33]
296	north	M5	output	mig_out_data[34]
297	north	M5	output	mig_out_data[35]
298	north	M5	output	mig_out_data[36]
299	north	M5	output	mig_out_data[37]
300	north	M5	output	mig_out_data[38]
301	north	M5	output	mig_out_data[39]
302	north	M5	output	mig_out_data[40]
303	north	M5	output	mig_out_data[41]
304	north	M5	output	mig_out_data[42]
305	north	M5	output	mig_out_data[43]
306	north	M5	output	mig_out_data[44]
307	north	M5	output	mig_out_data[45]
308	north	M5	output	mig_out_data[46]
309	north	M5	output	mig_out_data[47]
310	north	M5	output	mig_out_data[48]
311	north	M5	output	mig_out_data[49]
312	north	M5	output	mig_out_data[50]
313	north	M5	output	mig_out_data[51]
314	north	M5	output	mig_out_data[52]
315	north	M5	output	mig_out_data[53]
316	north	M5	output	mig_out_data[54]
317	north	M5	output	mig_out_data[55]
318	north	M5	output	mig_out_data[56]
319	north	M5	output	mig_out_data[57]
320	north	M5	output	mig_out_data[58]
321	north	M5	output	mig_out_data[59]
322	north	M5	output	mig_out_data[60]
323	north	M5	output	mig_out_data[61]
324	north	M5	output	mig_out_data[62]
325	north	M5	output	mig_out_data[63]
326	north	M5	output	mig_out_data[64]
327	north	M5	output	mig_out_data[65]
328	north	M5	output	mig_out_data[66]
329	north	M5	output	mig_out_data[67]
330	north	M5	output	mig_out_data[68]
331	north	M5	output	mig_out_data[69]
332	north	M5	output	mig_out_data[70]
333	north	M5	output	mig_out_data[71]
334	north	M5	output	mig_out_data[72]
335	north	M5	output	mig_out_data[73]
336	north	M5	output	mig_out_data[74]
337	north	M5	output	mig_out_data[75]
338	north	M5	output	mig_out_data[76]
339	north	M5	output	mig_out_data[77]
340	north	M5	output	mig_out_data[78]
341	north	M5	output	mig_out_data[79]
342	north	M5	output	mig_out_data[80]
343	north	M5	output	mig_out_data[81]
344	north	M5	output	mig_out_data[82]
345	north	M5	output	mig_out_data[83]
346	north	M5	output	mig_out_data[84]
347	north	M5	output	mig_out_data[85]
348	north	M5	output	mig_out_data[86]
349	north	M5	output	mig_out_data[87]
350	north	M5	output	mig_out_data[88]
351	north	M5	output	mig_out_data[89]
352	north	M5	output	mig_out_data[90]
353	north	M5	output	mig_out_data[91]
354	north	M5	output	mig_out_data[92]
355	north	M5	output	mig_out_data[93]
356	north	M5	output	mig_out_data[94]
357	north	M5	output	mig_out_data[95]
358	north	M5	output	mig_out_data[96]
359	north	M5	output	mig_out_data[97]
360	north	M5	output	mig_out_data[98]
361	north	M5	output	mig_out_data[99]
362	north	M5	output	mig_out_data[100]
363	north	M5	output	mig_out_data[101]
364	north	M5	output	mig_out_data[102]
365	north	M5	output	mig_out_data[103]
366	north	M5	output	mig_out_data[104]
367	north	M5	output	mig_out_data[105]
368	north	M5	output	mig_out_data[106]
369	north	M5	output	mig_out_data[107]
370	north	M5	output	mig_out_data[108]
371	north	M5	output	mig_out_data[109]
372	north	M5	output	mig_out_data[110]
373	north	M5	output	mig_out_data[111]
374	north	M5	output	mig_out_data[112]
375	north	M5	output	mig_out_data[113]
376	north	M5	output	mig_out_data[114]
377	north	M5	output	mig_out_data[115]
378	north	M5	output	mig_out_data[116]
379	north	M5	output	mig_out_data[117]
380	north	M5	output	mig_out_data[118]
381	north	M5	output	mig_out_data[119]
382	north	M5	output	mig_out_data[120]
383	north	M5	output	mig_out_data[121]
384	north	M5	output	mig_out_data[122]
385	north	M5	output	mig_out_data[123]
386	north	M5	output	mig_out_data[124]
387	north	M5	output	mig_out_data[125]
388	north	M5	output	mig_out_data[126]
389	north	M5	output	mig_out_data[127]
390	north	M5	output	mig_out_data[128]
391	north	M5	output	mig_out_data[129]
392	north	M5	output	mig_out_data[130]
393	north	M5	output	mig_out_data[131]
394	north	M5	output	mig_out_data[132]
395	north	M5	output	mig_out_data[133]
396	north	M5	output	mig_out_data[134]
397	north	M5	output	mig_out_data[135]
398	north	M5	output	mig_out_data[136]
399	north	M5	output	mig_out_data[137]
400	north	M5	output	mig_out_data[138]
401	north	M5	output	mig_out_data[139]
402	north	M5	output	mig_out_data[140]
403	north	M5	output	mig_out_data[141]
404	north	M5	output	mig_out_data[142]
405	north	M5	output	mig_out_data[143]
406	north	M5	output	mig_out_data[144]
407	north	M5	output	mig_out_data[145]
408	north	M5	output	mig_out_data[146]
409	north	M5	output	mig_out_data[147]
410	north	M5	output	mig_out_data[148]
411	north	M5	output	mig_out_data[149]
412	north	M5	output	mig_out_data[150]
413	north	M5	output	mig_out_data[151]
414	north	M5	output	mig_out_data[152]
415	north	M5	output	mig_out_data[153]
416	north	M5	output	mig_out_data[154]
417	north	M5	output	mig_out_data[155]
418	north	M5	output	mig_out_data[156]
419	north	M5	output	mig_out_data[157]
420	north	M5	output	mig_out_data[158]
421	north	M5	output	mig_out_data[159]
422	north	M5	output	mig_out_data[160]
423	north	M5	output	mig_out_data[161]
424	north	M5	output	mig_out_data[162]
425	north	M5	output	mig_out_data[163]
426	north	M5	output	mig_out_data[164]
427	north	M5	output	mig_out_data[165]
428	north	M5	output	mig_out_data[166]
429	north	M5	output	mig_out_data[167]
430	north	M5	output	mig_out_data[168]
431	north	M5	output	mig_out_data[169]
432	north	M5	output	mig_out_data[170]
433	north	M5	output	mig_out_data[171]
434	north	M5	output	mig_out_data[172]
435	north	M5	output	mig_out_data[173]
436	north	M5	output	mig_out_data[174]
437	north	M5	output	mig_out_data[175]
438	north	M5	output	mig_out_data[176]
439	north	M5	output	mig_out_data[177]
440	north	M5	output	mig_out_data[178]
441	north	M5	output	mig_out_data[179]
442	north	M5	output	mig_out_data[180]
443	north	M5	output	mig_out_data[181]
444	north	M5	output	mig_out_data[182]
445	north	M5	output	mig_out_data[183]
446	north	M5	output	mig_out_data[184]
447	north	M5	output	mig_out_data[185]
448	north	M5	output	mig_out_data[186]
449	north	M5	output	mig_out_data[187]
450	north	M5	output	mig_out_data[188]
451	north	M5	output	mig_out_data[189]
452	north	M5	output	mig_out_data[190]
453	north	M5	output	mig_out_data[191]
454	north	M5	output	mig_out_data[192]
455	north	M5	output	mig_out_data[193]
456	north	M5	output	mig_out_data[194]
457	north	M5	output	mig_out_data[195]
458	north	M5	output	mig_out_data[196]
459	north	M5	output	mig_out_data[197]
460	north	M5	output	mig_out_data[198]
461	north	M5	output	mig_out_data[199]
462	north	M5	output	mig_out_data[200]
463	north	M5	output	mig_out_data[201]
464	north	M5	output	mig_out_data[202]
465	north	M5	output	mig_out_data[203]
466	north	M5	output	mig_out_data[204]
467	north	M5	output	mig_out_data[205]
468	north	M5	output	mig_out_data[206]
469	north	M5	output	mig_out_data[207]
470	north	M5	output	mig_out_data[208]
471	north	M5	output	mig_out_data[209]
472	north	M5	output	mig_out_data[210]
473	north	M5	output	mig_out_data[211]
474	north	M5	output	mig_out_data[212]
475	north	M5	output	mig_out_data[213]
476	north	M5	output	mig_out_data[214]
477	north	M5	output	mig_out_data[215]
478	north	M5	output	mig_out_data[216]
479	north	M5	output	mig_out_data[217]
480	north	M5	output	mig_out_data[218]
481	north	M5	output	mig_out_data[219]
482	north	M5	output	mig_out_data[220]
483	north	M5	output	mig_out_data[221]
484	north	M5	output	mig_out_data[222]
485	north	M5	output	mig_out_data[223]
486	north	M5	output	mig_out_data[224]
487	north	M5	output	mig_out_data[225]
488	north	M5	output	mig_out_data[226]
489	north	M5	output	mig_out_data[227]
490	north	M5	output	mig_out_data[228]
491	north	M5	output	mig_out_data[229]
492	north	M5	output	mig_out_data[230]
493	north	M5	output	mig_out_data[231]
494	north	M5	output	mig_out_data[232]
495	north	M5	output	mig_out_data[233]
496	north	M5	output	mig_out_data[234]
497	north	M5	output	mig_out_data[235]
498	north	M5	output	mig_out_data[236]
499	north	M5	output	mig_out_data[237]
500	north	M5	output	mig_out_data[238]
501	north	M5	output	mig_out_data[239]
502	north	M5	output	mig_out_data[240]
503	north	M5	output	mig_out_data[241]
504	north	M5	output	mig_out_data[242]
505	north	M5	output	mig_out_data[243]
506	north	M5	output	mig_out_data[244]
507	north	M5	output	mig_out_data[245]
508	north	M5	output	mig_out_data[246]
509	north	M5	output	mig_out_data[247]
510	north	M5	output	mig_out_data[248]
511	north	M5	output	mig_out_data[249]
512	north	M5	output	mig_out_data[250]
513	north	M5	output	mig_out_data[251]
514	north	M5	output	mig_out_data[252]
515	north	M5	output	mig_out_data[253]
516	north	M5	output	mig_out_data[254]
517	north	M5	output	mig_out_data[255]
