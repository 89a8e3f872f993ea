# Stream Table Insertion Study

## 1 Method

The reference model inserts 32,768 streams one after another into an empty table of 2 ways x 65,536 slots, following the insertion rules of the specification: a presence check of both candidate slots, two displacement chains followed alternately from way 0 and way 1, the first chain to reach a free slot taken, and a chain abandoned when it would revisit a slot it already holds. The length of a chain is the number of entries it moves. Each set is run with CHAIN_MAX = 500 to see the natural chain lengths, and again at 16 wherever its longest chain exceeds 16 or an insertion was refused, because a refusal changes every later insertion.

SRAM reads are counted as the model's table makes them. The presence check reads 6 words and also serves as the first read of both chains. Every further step of either chain reads 3 words. An insertion that moves n entries therefore takes 3(n + 1) writes and at most 6n + 3 reads (6n + 6 when the chain from way 1 wins), and a refused insertion reads at most 6 + 6 x CHAIN_MAX words.

`make model-study` builds model/study/insertion_study.cpp and runs 4,113 sets on 4 threads in 1 min 10 s. It fails when any insertion of any set is refused at STUDY_BOUND (16), when a generated set holds a duplicate key, or on a bad option. Run with STUDY_BOUND=2 it failed as expected (random seed 0 refused 6 insertions).

The key sets below are generated in the study source. Every set has exactly 32,768 distinct keys.

| Family | Keys | Sets |
|---|---|---|
| random | uniform 63-bit keys | 1,000 |
| random-mac-one-oui | random NIC part in one OUI, one VID and PCP | 500 |
| random-bit-subset | 15 key bits chosen at random, all their values | 500 |
| random-subspace | a random 15-dimensional linear subspace of keys, offset | 500 |
| random-churn | full table, then 10 rounds of deleting 8,192 streams and inserting 8,192 new ones | 100 |
| oui-consecutive | 32,768 consecutive MAC addresses in one OUI, one VID and PCP | 16 |
| oui-consecutive-x8pcp | 4,096 consecutive addresses x 8 PCPs | 16 |
| mac-stride-x8pcp | 4,096 addresses at stride 1, 2, 4, ..., 4,096 from an aligned base, one VID, 8 PCPs | 208 |
| mac-stride | 32,768 addresses at the same strides, one VID and PCP | 208 |
| vid-x-pcp | one MAC address, every VID x every PCP | 16 |
| few-vlans | 1, 2, 4 or 16 VIDs (consecutive or spread) x 1, 2, 4 or 8 PCPs x consecutive addresses | 256 |
| mac-and-vid-stride | 256 addresses at stride 1, 16, 256 or 4,096 x 16 VIDs at stride 1, 16 or 256 x 8 PCPs | 96 |
| bit-window | every window of 15 adjacent key bits, all other bits fixed | 392 |
| sbox-group | 15 of the 16 key bits that feed one group of four S-boxes in the first round | 49 |
| searched-worst | the 32 worst 15-bit sets of a hill climb over 12,800 candidates, 8 bases each | 256 |

The bit-window family covers varying only the high MAC bits, only the OUI, MAC strides of 2^k, VID with PCP, and every mixture of adjacent fields. The mac-stride-x8pcp family at stride 16 is the address plan of 4,096 addresses at an aligned stride of 16 with one VLAN and eight priorities, on which a linear hash fails when its matrix has rank 14 or less over those key bits. Structured families use 8 or 16 base offsets, among them an all-zero base and a base at the top of the OUI.

## 2 Three-Round Hash

The first run used the hash with three S-box rounds. Insertions were refused in 81 of 4,113 sets even at CHAIN_MAX = 500, so no chain bound could meet the target.

```
REFUSED at bound 500: sbox-group / key bits 0,1,2,3,4,5,7,8,9,10,11,12,13,14,15: 3772 of 32768
REFUSED at bound 500: mac-stride / stride 4 base 9118b0d60000: 1920 of 32768
REFUSED at bound 500: bit-window / key bits 31:17 base 0: 768 of 32768
REFUSED at bound 500: vid-x-pcp / mac 5ee2befb8341: 494 of 32768
REFUSED at bound 500: oui-consecutive / oui d0b928 from a66099: 40 of 32768
check at bound 16: FAIL
```

The failures were confined to key sets that vary inside one S-box group (key bits 15:0, 31:16, 47:32 or 62:48). Such a set reaches the third round with one varying bit per nibble, so the last S-box layer is affine on it and each slot index becomes an affine function of a 16-bit bijection of the key. The hash is then as linear as H3 on those sets. With all 65,536 values of one group, way 0 and way 1 reached only 2^15 and 2^16 slots (key bits 15:0), 2^14 and 2^15 (bits 31:16) and 2^15 and 2^14 (bits 47:32). Four rounds still refused one insertion (32,768 addresses at stride 2 from 44:d2:37:0f:00:00, VID 4033, PCP 3, which refuses 448 with three rounds). With five rounds the slot index can reach degree 9 over that bijection, and no set failed. The hash constants were regenerated with five round constants, and every figure in section 3 comes from the committed constants.

The table below compares the families that failed.

| Family | Sets | Sets with a refusal, 3 rounds | Keys refused, 3 rounds | Sets with a refusal, 5 rounds |
|---|---|---|---|---|
| oui-consecutive | 16 | 3 | 50 | 0 |
| mac-stride-x8pcp | 208 | 5 | 15 | 0 |
| mac-stride | 208 | 16 | 4,928 | 0 |
| vid-x-pcp | 16 | 1 | 494 | 0 |
| few-vlans | 256 | 11 | 92 | 0 |
| bit-window | 392 | 30 | 5,012 | 0 |
| sbox-group | 49 | 15 | 10,180 | 0 |
| every other family | 2,968 | 0 | 0 | 0 |

## 3 Five-Round Hash

Every insertion of every set succeeded at CHAIN_MAX = 16. The table gives for each family the sets with every insertion done at 16, the longest chain, the mean and worst SRAM reads per insertion, and the share of insertions by chain length 0, 1, 2 and so on.

| Family | Sets | All inserted at 16 | Longest | Reads, mean | Reads, worst | Chain length distribution |
|---|---|---|---|---|---|---|
| random | 1,000 | 1,000 | 7 | 6.04 | 45 | 0.989 0.010 8e-4 1e-4 2e-5 2e-6 6e-7 3e-8 |
| random-mac-one-oui | 500 | 500 | 7 | 6.04 | 45 | 0.989 0.010 8e-4 1e-4 1e-5 2e-6 2e-7 1e-7 |
| random-bit-subset | 500 | 500 | 7 | 6.04 | 45 | 0.989 0.010 8e-4 1e-4 1e-5 2e-6 5e-7 6e-8 |
| random-subspace | 500 | 500 | 13 | 6.04 | 81 | 0.989 0.010 8e-4 1e-4 2e-5 2e-6 5e-7 0 6e-8 0 0 0 0 6e-8 |
| random-churn | 100 | 100 | 8 | 6.12 | 54 | 0.969 0.028 0.003 3e-4 5e-5 9e-6 1e-6 4e-7 3e-7 |
| oui-consecutive | 16 | 16 | 5 | 6.04 | 33 | 0.989 0.010 8e-4 1e-4 2e-5 2e-6 |
| oui-consecutive-x8pcp | 16 | 16 | 5 | 6.04 | 33 | 0.989 0.010 8e-4 1e-4 2e-5 2e-6 |
| mac-stride-x8pcp | 208 | 208 | 6 | 6.04 | 42 | 0.989 0.010 8e-4 1e-4 1e-5 4e-6 4e-7 |
| mac-stride | 208 | 208 | 6 | 6.04 | 42 | 0.989 0.010 8e-4 1e-4 2e-5 4e-6 1e-7 |
| vid-x-pcp | 16 | 16 | 6 | 6.04 | 42 | 0.989 0.010 7e-4 9e-5 8e-6 2e-6 2e-6 |
| few-vlans | 256 | 256 | 6 | 6.04 | 42 | 0.989 0.010 8e-4 9e-5 2e-5 2e-6 5e-7 |
| mac-and-vid-stride | 96 | 96 | 7 | 6.04 | 45 | 0.989 0.010 8e-4 1e-4 1e-5 1e-6 6e-7 3e-7 |
| bit-window | 392 | 392 | 7 | 6.04 | 45 | 0.989 0.010 8e-4 1e-4 1e-5 2e-6 4e-7 2e-7 |
| sbox-group | 49 | 49 | 6 | 6.04 | 42 | 0.989 0.011 8e-4 9e-5 1e-5 3e-6 6e-7 |
| searched-worst | 256 | 256 | 9 | 6.04 | 57 | 0.989 0.010 8e-4 1e-4 2e-5 2e-6 2e-6 2e-6 1e-7 1e-7 |

The MAC stride families are broken down by stride below, with the longest chain over the 16 bases of each.

| Stride | 1 | 2 | 4 | 8 | 16 | 32 | 64 | 128 | 256 | 512 | 1,024 | 2,048 | 4,096 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| mac-stride-x8pcp | 5 | 5 | 5 | 6 | 5 | 4 | 4 | 5 | 5 | 6 | 6 | 5 | 5 |
| mac-stride | 5 | 5 | 5 | 4 | 6 | 5 | 5 | 5 | 5 | 5 | 5 | 5 | 5 |

The single chain of 13 moves came from one insertion of random-subspace seed 377 (insertion 29,595, key 7a41744eb54ad6cf), whose chain from way 0 passes 13 occupied slots before it reaches a free slot in way 1. No other insertion of that set moved more than 3 entries, and no structured family came closer to 16 than 9 moves. The two worst searched sets are kept in tests/cases/insertion/worst_sets.txt with their insertion order.

Two longer runs outside `make model-study` checked the tail, both at STUDY_BOUND = 16 with no refusal.

| Run | Sets | Insertions | Longest | Insertions of 10 or more moves | Time |
|---|---|---|---|---|---|
| 20,000 seeds, 16 offsets, no search | 53,257 | 1.9 x 10^9 | 13 (the same set) | 4 | 3 min 21 s |
| 2,000 seeds, 2 offsets, churn of 100 rounds | 5,400 | 3.4 x 10^8 | 13 (the same set), 9 in churn | 1 (the same insertion) | 53 s |

In the first run the random family (20,000 sets) never exceeded 9 moves, and its shares at 7, 8 and 9 moves were 7e-8, 2e-8 and 2e-9. In the second run 200 tables went through 100 rounds of churn each (8.5 x 10^5 insertions per table) and stayed within 9 moves, so the chain lengths do not grow as a table ages.

## 4 Chain Bound

The smallest bound at which every insertion of every set succeeded is 13. CHAIN_MAX is set to 16. Insertions of 10 or more moves occurred about 2 x 10^-9 of the time, and the share falls by a factor of 4 or more with each further move, so a chain longer than 16 is expected less than once in 10^12 insertions. A larger bound buys little, because each extra move costs only a slot address in the chain buffer and relocation gets only the SRAM bandwidth that lookups leave. At 16, a refused insertion reads at most 6 + 6 x 16 = 102 words.

## 5 Not Covered

The study inserts into an empty table and, in the churn families, into a full one held at 32,768 streams. Tables held above 32,768 streams were not run. The hill climb searched 15-bit sets of key bits only, and it did not find the S-box group weakness of the three-round hash on its own, so the sbox-group family was written from the structure of the hash. Sets that vary in more than 15 bits but hold only 32,768 keys were covered by the random families, not by a targeted search. Insertion order was fixed per set (lowest varying bit fastest), apart from churn.
