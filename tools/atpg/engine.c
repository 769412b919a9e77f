/*
 * Pattern generator and fault simulator of the frame model written by tools/atpg/atpg.py.
 *
 * Values are three-valued (0, 1, unknown). Bit-parallel simulation keeps two words per node, "one" and "zero":
 * a lane whose bit is set in neither is unknown. The frame is the node list in topological order (the test chapter
 * of the specification, What the generator models).
 *
 * Phases:
 *   1. the chain test in shift mode, for every fault that can change what the chains shift, 64 faults a word;
 *   2. random capture patterns, 64 a word, against every other fault;
 *   3. a deterministic search (PODEM) for each fault still undetected, with a backtrack limit, batch by batch;
 *   4. reverse-order simulation that drops patterns which detect no fault first, and the expected responses;
 *   5. a last simulation of every final pattern against every fault that no phase detected and none proved
 *      untestable (not decided, memory shadow): the search stops simulating a fault once it gives up on it, and a
 *      pattern made later may detect it. A fault of the search or of the memory shadow that a pattern detects is
 *      counted as detected by its first detecting pattern. A fault that changes what the chains shift, or that can
 *      make a clear follow a flop, is simulated too but keeps its class: the capture frame does not describe that
 *      faulty machine (its loads or its clears differ from the frame's), so only the count is reported.
 * Results repeat exactly for a given seed whatever the thread count: every parallel loop works on independent
 * faults or words and is merged in a fixed order.
 */
#include <errno.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <time.h>
#ifdef _OPENMP
#include <omp.h>
#endif

enum { BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR, MUX, CONST0, CONST1, XSRC, INPUT, STATE, XMACRO, NTYPES };

enum {
    C_NONE = 0,
    C_DETECTED_CHAIN,
    C_DETECTED_CAPTURE,
    C_UNTESTABLE_TIED,
    C_UNTESTABLE_REDUNDANT,
    C_MEMORY_SHADOW,
    C_NOT_DECIDED_ABORT,
    C_NOT_DECIDED_SHIFT,
    C_NOT_DECIDED_RESET
};

static const char *CLASS_NAMES[] = {"none", "detected_chain", "detected_capture", "untestable_tied",
                                    "untestable_redundant", "memory_shadow", "not_decided_search",
                                    "not_decided_shift", "not_decided_reset"};

typedef uint64_t word;

/* model */
static int N;
static uint8_t *type;
static int *fin_start, *fin;
static int *fout_start, *fout;
static int control_node;
static int n_inputs;
static int *in_node, *in_capture, *in_shift, *in_chain; /* capture: 0/1 or -1 free; shift: 0/1 or 2 scan data */
static int n_flops;
static int *flop_state, *flop_next;
static int n_outputs;
static int *out_site, *out_obs, *out_chain;
static int n_macro_obs;
static int *macro_obs;
static int n_sites;
static int *site_node;
static uint8_t *site_forced; /* [2 * site + stuck] */
static int n_faults;
static int *fault_id, *fault_site, *fault_stuck;
static uint8_t *fault_shift;  /* 0 none, 1 shift effect within the scan network, 2 may change a held value */
static uint8_t *node_in_r, *node_hard, *node_hard_value, *node_blocking;
static int n_chains, chain_cycles, setup_frames;
static uint8_t *chain_in;      /* [cycle][chain] 0/1 */
static int8_t *chain_expect;   /* [cycle][chain] -1 not compared, 0/1 */

/* run settings */
static uint64_t seed = 1;
static int threads = 1;
static int backtrack_limit = 100;
static int random_blocks_max = 256;
static int random_stop = 4;
static int no_search = 0;
static int no_last_simulation = 0;

/* derived */
static int *obs_list, n_obs; /* capture observation nodes: flop next nodes and observed outputs */
static uint8_t *is_obs;
static int *var_index;       /* node -> decision variable index, or -1 */
static int n_vars;
static int *var_node;
static int *site_of_node;

/* results */
static uint8_t *fault_class;
static int *fault_pattern;
static uint8_t *last_former; /* the class a fault had before the last simulation detected it, or C_NONE */
static int last_simulation_run = 0;
static uint8_t *last_frame_only; /* detected in the frame by the last simulation, class kept (shift, reset) */

/* patterns: decision variable values (0/1) */
static int n_patterns, cap_patterns;
static uint8_t *patterns;

static void die(const char *message) {
    fprintf(stderr, "engine: %s\n", message);
    exit(2);
}

static void *xmalloc(size_t size) {
    void *pointer = calloc(1, size ? size : 1);
    if (!pointer) die("out of memory");
    return pointer;
}

static uint64_t mix(uint64_t x) {
    x += 0x9e3779b97f4a7c15ULL;
    x = (x ^ (x >> 30)) * 0xbf58476d1ce4e5b9ULL;
    x = (x ^ (x >> 27)) * 0x94d049bb133111ebULL;
    return x ^ (x >> 31);
}

static double now(void) {
    struct timespec t;
    clock_gettime(CLOCK_MONOTONIC, &t);
    return t.tv_sec + t.tv_nsec * 1e-9;
}

/* ---------------------------------------------------------------- reading */

static FILE *model_file;

static void expect_word(const char *name) {
    char buffer[64];
    if (fscanf(model_file, "%63s", buffer) != 1 || strcmp(buffer, name) != 0) {
        fprintf(stderr, "engine: model: expected '%s'\n", name);
        exit(2);
    }
}

static int read_int(void) {
    int value;
    if (fscanf(model_file, "%d", &value) != 1) die("model: number expected");
    return value;
}

static void read_model(const char *path) {
    model_file = fopen(path, "r");
    if (!model_file) die("cannot open the model");
    expect_word("atpg-model");
    if (read_int() != 1) die("model: unknown version");
    expect_word("nodes");
    N = read_int();
    type = xmalloc(N);
    fin_start = xmalloc((N + 1) * sizeof(int));
    int capacity = 4 * N, used = 0;
    fin = xmalloc(capacity * sizeof(int));
    for (int n = 0; n < N; n++) {
        int t = read_int(), k = read_int();
        if (t < 0 || t >= NTYPES) die("model: bad node type");
        type[n] = (uint8_t)t;
        fin_start[n] = used;
        if (used + k > capacity) {
            capacity = 2 * (used + k);
            fin = realloc(fin, capacity * sizeof(int));
            if (!fin) die("out of memory");
        }
        for (int i = 0; i < k; i++) {
            int f = read_int();
            if (f < 0 || f >= n) die("model: fanin not before its node");
            fin[used++] = f;
        }
    }
    fin_start[N] = used;
    expect_word("control");
    control_node = read_int();
    expect_word("inputs");
    n_inputs = read_int();
    in_node = xmalloc(n_inputs * sizeof(int));
    in_capture = xmalloc(n_inputs * sizeof(int));
    in_shift = xmalloc(n_inputs * sizeof(int));
    in_chain = xmalloc(n_inputs * sizeof(int));
    for (int i = 0; i < n_inputs; i++) {
        in_node[i] = read_int();
        in_capture[i] = read_int();
        in_shift[i] = read_int();
        in_chain[i] = read_int();
    }
    expect_word("flops");
    n_flops = read_int();
    flop_state = xmalloc(n_flops * sizeof(int));
    flop_next = xmalloc(n_flops * sizeof(int));
    for (int i = 0; i < n_flops; i++) {
        flop_state[i] = read_int();
        flop_next[i] = read_int();
    }
    expect_word("outputs");
    n_outputs = read_int();
    out_site = xmalloc(n_outputs * sizeof(int));
    out_obs = xmalloc(n_outputs * sizeof(int));
    out_chain = xmalloc(n_outputs * sizeof(int));
    for (int i = 0; i < n_outputs; i++) {
        out_site[i] = read_int();
        out_obs[i] = read_int();
        out_chain[i] = read_int();
    }
    expect_word("macro_inputs");
    n_macro_obs = read_int();
    macro_obs = xmalloc(n_macro_obs * sizeof(int));
    for (int i = 0; i < n_macro_obs; i++) macro_obs[i] = read_int();
    expect_word("shift_network");
    node_in_r = xmalloc(N);
    node_hard = xmalloc(N);
    node_hard_value = xmalloc(N);
    node_blocking = xmalloc(N);
    for (int n = 0; n < N; n++) {
        int r = read_int();
        node_in_r[n] = (uint8_t)(r & 1);
        node_hard[n] = (uint8_t)((r >> 1) & 1);
        node_hard_value[n] = (uint8_t)((r >> 2) & 1);
        node_blocking[n] = (uint8_t)((r >> 3) & 1);
    }
    expect_word("sites");
    n_sites = read_int();
    site_node = xmalloc(n_sites * sizeof(int));
    site_forced = xmalloc(2 * n_sites);
    for (int s = 0; s < n_sites; s++) {
        site_node[s] = read_int();
        site_forced[2 * s] = (uint8_t)read_int();
        site_forced[2 * s + 1] = (uint8_t)read_int();
    }
    expect_word("faults");
    n_faults = read_int();
    fault_id = xmalloc(n_faults * sizeof(int));
    fault_site = xmalloc(n_faults * sizeof(int));
    fault_stuck = xmalloc(n_faults * sizeof(int));
    fault_shift = xmalloc(n_faults);
    for (int f = 0; f < n_faults; f++) {
        fault_id[f] = read_int();
        fault_site[f] = read_int();
        fault_stuck[f] = read_int();
        fault_shift[f] = (uint8_t)read_int();
    }
    expect_word("chain_test");
    n_chains = read_int();
    chain_cycles = read_int();
    setup_frames = read_int();
    chain_in = xmalloc((size_t)chain_cycles * n_chains);
    chain_expect = xmalloc((size_t)chain_cycles * n_chains);
    for (int c = 0; c < chain_cycles; c++) {
        for (int k = 0; k < n_chains; k++) chain_in[c * n_chains + k] = (uint8_t)read_int();
        for (int k = 0; k < n_chains; k++) chain_expect[c * n_chains + k] = (int8_t)read_int();
    }
    expect_word("end");
    fclose(model_file);
}

static void derive(void) {
    int *count = xmalloc((N + 1) * sizeof(int));
    for (int n = 0; n < N; n++)
        for (int i = fin_start[n]; i < fin_start[n + 1]; i++) count[fin[i]]++;
    fout_start = xmalloc((N + 1) * sizeof(int));
    for (int n = 0; n < N; n++) fout_start[n + 1] = fout_start[n] + count[n];
    fout = xmalloc((fout_start[N] + 1) * sizeof(int));
    memset(count, 0, (N + 1) * sizeof(int));
    for (int n = 0; n < N; n++)
        for (int i = fin_start[n]; i < fin_start[n + 1]; i++) {
            int f = fin[i];
            fout[fout_start[f] + count[f]++] = n;
        }
    free(count);
    is_obs = xmalloc(N);
    obs_list = xmalloc((n_flops + n_outputs) * sizeof(int));
    for (int i = 0; i < n_flops; i++)
        if (!is_obs[flop_next[i]]) {
            is_obs[flop_next[i]] = 1;
            obs_list[n_obs++] = flop_next[i];
        }
    for (int i = 0; i < n_outputs; i++)
        if (!is_obs[out_obs[i]]) {
            is_obs[out_obs[i]] = 1;
            obs_list[n_obs++] = out_obs[i];
        }
    var_index = xmalloc(N * sizeof(int));
    for (int n = 0; n < N; n++) var_index[n] = -1;
    var_node = xmalloc((n_inputs + n_flops + 1) * sizeof(int));
    var_index[control_node] = n_vars;
    var_node[n_vars++] = control_node;
    for (int i = 0; i < n_inputs; i++)
        if (in_capture[i] < 0) {
            var_index[in_node[i]] = n_vars;
            var_node[n_vars++] = in_node[i];
        }
    for (int i = 0; i < n_flops; i++) {
        var_index[flop_state[i]] = n_vars;
        var_node[n_vars++] = flop_state[i];
    }
    site_of_node = xmalloc(N * sizeof(int));
    for (int n = 0; n < N; n++) site_of_node[n] = -1;
    for (int s = 0; s < n_sites; s++) site_of_node[site_node[s]] = s;
}

/* ---------------------------------------------------------------- bit-parallel evaluation */

static inline void eval_word(int n, const word *one, const word *zero, word *o, word *z) {
    const int *f = fin + fin_start[n];
    int k = fin_start[n + 1] - fin_start[n];
    word a1, a0;
    switch (type[n]) {
    case BUF:
        *o = one[f[0]];
        *z = zero[f[0]];
        return;
    case NOT:
        *o = zero[f[0]];
        *z = one[f[0]];
        return;
    case AND:
    case NAND:
        a1 = ~(word)0;
        a0 = 0;
        for (int i = 0; i < k; i++) {
            a1 &= one[f[i]];
            a0 |= zero[f[i]];
        }
        if (type[n] == AND) {
            *o = a1;
            *z = a0;
        } else {
            *o = a0;
            *z = a1;
        }
        return;
    case OR:
    case NOR:
        a1 = 0;
        a0 = ~(word)0;
        for (int i = 0; i < k; i++) {
            a1 |= one[f[i]];
            a0 &= zero[f[i]];
        }
        if (type[n] == OR) {
            *o = a1;
            *z = a0;
        } else {
            *o = a0;
            *z = a1;
        }
        return;
    case XOR:
    case XNOR: {
        a1 = one[f[0]];
        a0 = zero[f[0]];
        for (int i = 1; i < k; i++) {
            word b1 = one[f[i]], b0 = zero[f[i]];
            word r1 = (a1 & b0) | (a0 & b1);
            word r0 = (a1 & b1) | (a0 & b0);
            a1 = r1;
            a0 = r0;
        }
        if (type[n] == XOR) {
            *o = a1;
            *z = a0;
        } else {
            *o = a0;
            *z = a1;
        }
        return;
    }
    case MUX: {
        word s1 = one[f[0]], s0 = zero[f[0]];
        word x1 = one[f[1]], x0 = zero[f[1]];
        word y1 = one[f[2]], y0 = zero[f[2]];
        *o = (s0 & x1) | (s1 & y1) | (x1 & y1);
        *z = (s0 & x0) | (s1 & y0) | (x0 & y0);
        return;
    }
    case CONST0:
        *o = 0;
        *z = ~(word)0;
        return;
    case CONST1:
        *o = ~(word)0;
        *z = 0;
        return;
    default:
        /* sources keep the values set by the caller */
        *o = one[n];
        *z = zero[n];
        return;
    }
}

static inline int is_source(int n) {
    return type[n] == INPUT || type[n] == STATE || type[n] == XSRC || type[n] == XMACRO;
}

static void eval_all(word *one, word *zero) {
    for (int n = 0; n < N; n++) {
        if (is_source(n)) continue;
        eval_word(n, one, zero, &one[n], &zero[n]);
    }
}

/* ---------------------------------------------------------------- phase 1: chain test */

static int *list_all, n_list_all, *list_r, n_list_r;


typedef struct {
    int node;
    word mask;
    word force1; /* lanes forced to 1 among mask */
} injection;

static int compare_injection(const void *a, const void *b) {
    const injection *x = a, *y = b;
    return (x->node > y->node) - (x->node < y->node);
}

/* Simulates the test setup and the chain test's shift cycles for up to 64 faulty machines (one a lane) and returns
 * the lanes whose compared scan_out bits differ from the expected ones. start: -1 unknown, 0 or 1: the value every
 * flop and latch holds before the test setup. full: evaluate every node, or only the shift network. */
static word chain_word(const int *faults, int count, int start, int full, word *one, word *zero) {
    injection inj[64];
    for (int i = 0; i < count; i++) {
        int f = faults[i];
        inj[i].node = site_node[fault_site[f]];
        inj[i].mask = (word)1 << i;
        inj[i].force1 = site_forced[2 * fault_site[f] + fault_stuck[f]] ? inj[i].mask : 0;
    }
    qsort(inj, count, sizeof(injection), compare_injection);
    word lanes = count == 64 ? ~(word)0 : (((word)1 << count) - 1);
    word detected = 0;
    /* initial state */
    for (int n = 0; n < N; n++) {
        /* a shut latch keeps what it held before the test: unknown, or the known start */
        if (type[n] == XMACRO || (type[n] == XSRC && start < 0)) {
            one[n] = zero[n] = 0;
        }
        if (type[n] == STATE || (type[n] == XSRC && start >= 0)) {
            if (start < 0) {
                one[n] = zero[n] = 0;
            } else if (start) {
                one[n] = ~(word)0;
                zero[n] = 0;
            } else {
                one[n] = 0;
                zero[n] = ~(word)0;
            }
        }
    }
    word *next1 = xmalloc(n_flops * sizeof(word));
    word *next0 = xmalloc(n_flops * sizeof(word));
    int total = setup_frames + chain_cycles;
    for (int cycle = 0; cycle < total; cycle++) {
        int setup = cycle < setup_frames;
        /* inputs */
        one[control_node] = setup ? ~(word)0 : 0;
        zero[control_node] = setup ? 0 : ~(word)0;
        for (int i = 0; i < n_inputs; i++) {
            int v = in_shift[i];
            if (v == 2) v = setup ? 0 : chain_in[(cycle - setup_frames) * n_chains + in_chain[i]];
            one[in_node[i]] = v ? ~(word)0 : 0;
            zero[in_node[i]] = v ? 0 : ~(word)0;
        }
        int next_injection = 0;
        /* the setup frame holds rst_n low, so the held values of the shift cycles do not apply to it */
        int every = full || setup;
        const int *list = every ? list_all : list_r;
        int length = every ? n_list_all : n_list_r;
        for (int i = 0; i < length; i++) {
            int n = list[i];
            /* a held node that shuts off logic outside the shift network keeps its held value: no fault of this
             * evaluation can change the inputs that hold it */
            if (!every && node_blocking[n]) {
                one[n] = node_hard_value[n] ? ~(word)0 : 0;
                zero[n] = node_hard_value[n] ? 0 : ~(word)0;
            } else {
                eval_word(n, one, zero, &one[n], &zero[n]);
            }
            while (next_injection < count && inj[next_injection].node < n) next_injection++;
            while (next_injection < count && inj[next_injection].node == n) {
                word m = inj[next_injection].mask, f1 = inj[next_injection].force1;
                one[n] = (one[n] & ~m) | f1;
                zero[n] = (zero[n] & ~m) | (m & ~f1);
                next_injection++;
            }
        }
        if (!setup) {
            int shift = cycle - setup_frames;
            for (int i = 0; i < n_outputs; i++) {
                int c = out_chain[i];
                if (c < 0) continue;
                int e = chain_expect[shift * n_chains + c];
                if (e < 0) continue;
                int o = out_obs[i];
                detected |= e ? zero[o] : one[o];
            }
            if ((detected & lanes) == lanes) break;
        }
        for (int i = 0; i < n_flops; i++) {
            next1[i] = one[flop_next[i]];
            next0[i] = zero[flop_next[i]];
        }
        for (int i = 0; i < n_flops; i++) {
            one[flop_state[i]] = next1[i];
            zero[flop_state[i]] = next0[i];
        }
    }
    free(next1);
    free(next0);
    return detected & lanes;
}

static int chain_good_mismatches(void) {
    /* simulate with no fault in lane 0 and count compared bits that are not equal to the expectation */
    word *one = xmalloc(N * sizeof(word)), *zero = xmalloc(N * sizeof(word));
    int mismatches = 0, compared = 0;
    word *next1 = xmalloc(n_flops * sizeof(word)), *next0 = xmalloc(n_flops * sizeof(word));
    for (int n = 0; n < N; n++) one[n] = zero[n] = 0;
    int total = setup_frames + chain_cycles;
    for (int cycle = 0; cycle < total; cycle++) {
        int setup = cycle < setup_frames;
        one[control_node] = setup ? 1 : 0;
        zero[control_node] = setup ? 0 : 1;
        for (int i = 0; i < n_inputs; i++) {
            int v = in_shift[i];
            if (v == 2) v = setup ? 0 : chain_in[(cycle - setup_frames) * n_chains + in_chain[i]];
            one[in_node[i]] = (word)v;
            zero[in_node[i]] = (word)!v;
        }
        eval_all(one, zero);
        if (!setup) {
            int shift = cycle - setup_frames;
            for (int i = 0; i < n_outputs; i++) {
                int c = out_chain[i];
                if (c < 0) continue;
                int e = chain_expect[shift * n_chains + c];
                if (e < 0) continue;
                int o = out_obs[i];
                compared++;
                int value = (one[o] & 1) ? 1 : (zero[o] & 1) ? 0 : -1;
                if (value != e) {
                    if (mismatches < 5)
                        fprintf(stderr, "engine: chain test, good machine: chain %d shift %d scan_out %d, expected %d\n",
                                c, shift, value, e);
                    mismatches++;
                }
            }
        }
        for (int i = 0; i < n_flops; i++) {
            next1[i] = one[flop_next[i]];
            next0[i] = zero[flop_next[i]];
        }
        for (int i = 0; i < n_flops; i++) {
            one[flop_state[i]] = next1[i];
            zero[flop_state[i]] = next0[i];
        }
    }
    fprintf(stderr, "engine: chain test, good machine: %d bits compared, %d mismatches\n", compared, mismatches);
    free(one);
    free(zero);
    free(next1);
    free(next0);
    if (compared == 0) return -1;
    return mismatches;
}

static int chain_resolved = 0;

static void chain_lists(void) {
    list_all = xmalloc(N * sizeof(int));
    list_r = xmalloc(N * sizeof(int));
    for (int n = 0; n < N; n++) {
        if (is_source(n)) continue;
        list_all[n_list_all++] = n;
        if (node_in_r[n]) list_r[n_list_r++] = n;
    }
    fprintf(stderr, "engine: shift network: %d of %d nodes\n", n_list_r, n_list_all);
}

/* runs chain_word over a list of faults, 64 a word, in parallel; result[i] is set for the detected ones */
static void chain_list(const int *list, int count, int start, int full, uint8_t *result) {
    int words = (count + 63) / 64;
#pragma omp parallel
    {
        word *one = xmalloc(N * sizeof(word)), *zero = xmalloc(N * sizeof(word));
#pragma omp for schedule(dynamic, 1)
        for (int w = 0; w < words; w++) {
            int size = count - w * 64 < 64 ? count - w * 64 : 64;
            word d = chain_word(list + w * 64, size, start, full, one, zero);
            for (int i = 0; i < size; i++) result[w * 64 + i] = (uint8_t)((d >> i) & 1);
        }
        free(one);
        free(zero);
    }
}

static void phase_chain(void) {
    chain_lists();
    int mismatches = chain_good_mismatches();
    if (mismatches != 0) die("the good machine does not shift the chain test as expected; the chain trace is wrong");
    int dependent = 0;
    for (int f = 0; f < n_faults; f++)
        if (fault_shift[f] == 3) {
            fault_class[f] = C_NOT_DECIDED_RESET;
            dependent++;
        }
    fprintf(stderr, "engine: %d faults can make a clear follow a flop: not decided\n", dependent);
    int *list = xmalloc((n_faults + 1) * sizeof(int));
    int *rest = xmalloc((n_faults + 1) * sizeof(int));
    uint8_t *hit = xmalloc(n_faults + 1), *hit0 = xmalloc(n_faults + 1), *hit1 = xmalloc(n_faults + 1);
    for (int full = 1; full <= 2; full++) {
        int count = 0;
        for (int f = 0; f < n_faults; f++)
            if (fault_shift[f] == full) list[count++] = f;
        /* an unknown start first: a fault detected so is detected whatever the flops hold before the test */
        chain_list(list, count, -1, full == 2, hit);
        int left = 0;
        for (int i = 0; i < count; i++) {
            if (hit[i]) fault_class[list[i]] = C_DETECTED_CHAIN;
            else rest[left++] = list[i];
        }
        /* the rest with every flop and latch starting at 0, and again at 1 */
        chain_list(rest, left, 0, full == 2, hit0);
        chain_list(rest, left, 1, full == 2, hit1);
        int resolved = 0;
        for (int i = 0; i < left; i++) {
            if (hit0[i] && hit1[i]) {
                resolved++;
                fault_class[rest[i]] = C_DETECTED_CHAIN;
                chain_resolved++;
            } else {
                fault_class[rest[i]] = C_NOT_DECIDED_SHIFT;
            }
        }
        fprintf(stderr, "engine: chain test, %s evaluation: %d faults, %d detected from an unknown start, %d more "
                        "from both known starts\n",
                full == 2 ? "full" : "shift network", count, count - left, resolved);
    }
    free(list);
    free(rest);
    free(hit);
    free(hit0);
    free(hit1);
}

/* ---------------------------------------------------------------- capture frame: good simulation of 64 patterns */

static void load_patterns_word(int first, int count, word *one, word *zero) {
    for (int n = 0; n < N; n++)
        if (type[n] == XSRC || type[n] == XMACRO) one[n] = zero[n] = 0;
    for (int i = 0; i < n_inputs; i++)
        if (in_capture[i] >= 0) {
            one[in_node[i]] = in_capture[i] ? ~(word)0 : 0;
            zero[in_node[i]] = in_capture[i] ? 0 : ~(word)0;
        }
    for (int v = 0; v < n_vars; v++) {
        word o = 0;
        for (int p = 0; p < count; p++)
            if (patterns[(size_t)(first + p) * n_vars + v]) o |= (word)1 << p;
        word lanes = count == 64 ? ~(word)0 : (((word)1 << count) - 1);
        one[var_node[v]] = o;
        zero[var_node[v]] = ~o & lanes;
    }
}

/* event-driven simulation of one fault against the good values of a word; returns the lanes that detect it */
typedef struct {
    word *f1, *f0;
    uint8_t *touched;
    int *list;
    int *heap;
    int heap_size;
    uint8_t *queued;
} scratch;

static scratch *new_scratch(void) {
    scratch *s = xmalloc(sizeof(scratch));
    s->f1 = xmalloc(N * sizeof(word));
    s->f0 = xmalloc(N * sizeof(word));
    s->touched = xmalloc(N);
    s->queued = xmalloc(N);
    s->list = xmalloc(N * sizeof(int));
    s->heap = xmalloc(N * sizeof(int));
    return s;
}

static void heap_push(scratch *s, int n) {
    if (s->queued[n]) return;
    s->queued[n] = 1;
    int i = s->heap_size++;
    s->heap[i] = n;
    while (i > 0) {
        int p = (i - 1) / 2;
        if (s->heap[p] <= s->heap[i]) break;
        int t = s->heap[p];
        s->heap[p] = s->heap[i];
        s->heap[i] = t;
        i = p;
    }
}

static int heap_pop(scratch *s) {
    int top = s->heap[0];
    s->heap[0] = s->heap[--s->heap_size];
    int i = 0;
    for (;;) {
        int l = 2 * i + 1, r = l + 1, m = i;
        if (l < s->heap_size && s->heap[l] < s->heap[m]) m = l;
        if (r < s->heap_size && s->heap[r] < s->heap[m]) m = r;
        if (m == i) break;
        int t = s->heap[m];
        s->heap[m] = s->heap[i];
        s->heap[i] = t;
        i = m;
    }
    s->queued[top] = 0;
    return top;
}

static word fault_word(int f, const word *one, const word *zero, word lanes, scratch *s) {
    int site = site_node[fault_site[f]];
    int forced = site_forced[2 * fault_site[f] + fault_stuck[f]];
    int touched = 0;
    word detected = 0;
    heap_push(s, site);
    while (s->heap_size) {
        int n = heap_pop(s);
        word o, z;
        if (n == site) {
            o = forced ? lanes : 0;
            z = forced ? 0 : lanes;
        } else {
            /* faulty values of the fanins where they differ, good ones elsewhere */
            const int *fi = fin + fin_start[n];
            int k = fin_start[n + 1] - fin_start[n];
            word ones[8], zeros[8];
            if (k > 8 || type[n] == INPUT || type[n] == STATE) {
                /* wide gates: evaluate with a temporary copy */
                word *a1 = xmalloc(k * sizeof(word)), *a0 = xmalloc(k * sizeof(word));
                for (int i = 0; i < k; i++) {
                    a1[i] = s->touched[fi[i]] ? s->f1[fi[i]] : one[fi[i]];
                    a0[i] = s->touched[fi[i]] ? s->f0[fi[i]] : zero[fi[i]];
                }
                word r1, r0;
                switch (type[n]) {
                case AND:
                case NAND:
                    r1 = ~(word)0;
                    r0 = 0;
                    for (int i = 0; i < k; i++) {
                        r1 &= a1[i];
                        r0 |= a0[i];
                    }
                    if (type[n] == NAND) {
                        word t = r1;
                        r1 = r0;
                        r0 = t;
                    }
                    break;
                case OR:
                case NOR:
                    r1 = 0;
                    r0 = ~(word)0;
                    for (int i = 0; i < k; i++) {
                        r1 |= a1[i];
                        r0 &= a0[i];
                    }
                    if (type[n] == NOR) {
                        word t = r1;
                        r1 = r0;
                        r0 = t;
                    }
                    break;
                default:
                    die("wide node of an unexpected type");
                    r1 = r0 = 0;
                }
                free(a1);
                free(a0);
                o = r1 & lanes;
                z = r0 & lanes;
            } else {
                /* a small evaluation on copied fanin values */
                for (int i = 0; i < k; i++) {
                    ones[i] = s->touched[fi[i]] ? s->f1[fi[i]] : one[fi[i]];
                    zeros[i] = s->touched[fi[i]] ? s->f0[fi[i]] : zero[fi[i]];
                }
                word r1, r0;
                switch (type[n]) {
                case BUF:
                    r1 = ones[0];
                    r0 = zeros[0];
                    break;
                case NOT:
                    r1 = zeros[0];
                    r0 = ones[0];
                    break;
                case AND:
                case NAND:
                    r1 = ~(word)0;
                    r0 = 0;
                    for (int i = 0; i < k; i++) {
                        r1 &= ones[i];
                        r0 |= zeros[i];
                    }
                    if (type[n] == NAND) {
                        word t = r1;
                        r1 = r0;
                        r0 = t;
                    }
                    break;
                case OR:
                case NOR:
                    r1 = 0;
                    r0 = ~(word)0;
                    for (int i = 0; i < k; i++) {
                        r1 |= ones[i];
                        r0 &= zeros[i];
                    }
                    if (type[n] == NOR) {
                        word t = r1;
                        r1 = r0;
                        r0 = t;
                    }
                    break;
                case XOR:
                case XNOR: {
                    word a1 = ones[0], a0 = zeros[0];
                    for (int i = 1; i < k; i++) {
                        word b1 = ones[i], b0 = zeros[i];
                        word c1 = (a1 & b0) | (a0 & b1);
                        word c0 = (a1 & b1) | (a0 & b0);
                        a1 = c1;
                        a0 = c0;
                    }
                    r1 = type[n] == XOR ? a1 : a0;
                    r0 = type[n] == XOR ? a0 : a1;
                    break;
                }
                case MUX:
                    r1 = (zeros[0] & ones[1]) | (ones[0] & ones[2]) | (ones[1] & ones[2]);
                    r0 = (zeros[0] & zeros[1]) | (ones[0] & zeros[2]) | (zeros[1] & zeros[2]);
                    break;
                case CONST0:
                    r1 = 0;
                    r0 = ~(word)0;
                    break;
                case CONST1:
                    r1 = ~(word)0;
                    r0 = 0;
                    break;
                default:
                    r1 = one[n];
                    r0 = zero[n];
                }
                o = r1 & lanes;
                z = r0 & lanes;
            }
        }
        if (o == (one[n] & lanes) && z == (zero[n] & lanes) && n != site) continue;
        if (!s->touched[n]) {
            s->touched[n] = 1;
            s->list[touched++] = n;
        }
        s->f1[n] = o;
        s->f0[n] = z;
        if (is_obs[n]) detected |= (one[n] & z) | (zero[n] & o);
        for (int i = fout_start[n]; i < fout_start[n + 1]; i++) heap_push(s, fout[i]);
    }
    for (int i = 0; i < touched; i++) s->touched[s->list[i]] = 0;
    return detected & lanes;
}

/* simulates patterns [first, first + count) against the faults whose class is none; marks the detected ones with
 * the first detecting pattern, and returns in useful[p] whether pattern p detected some fault first */
static void simulate_block(int first, int count, uint8_t *useful, int mark) {
    word *one = xmalloc(N * sizeof(word)), *zero = xmalloc(N * sizeof(word));
    load_patterns_word(first, count, one, zero);
    eval_all(one, zero);
    word lanes = count == 64 ? ~(word)0 : (((word)1 << count) - 1);
    int *detecting = xmalloc(n_faults * sizeof(int));
#pragma omp parallel
    {
        scratch *s = new_scratch();
#pragma omp for schedule(dynamic, 256)
        for (int f = 0; f < n_faults; f++) {
            detecting[f] = -1;
            if (fault_class[f] != C_NONE) continue;
            word d = fault_word(f, one, zero, lanes, s);
            if (d) detecting[f] = __builtin_ctzll(d);
        }
        free(s->f1);
        free(s->f0);
        free(s->touched);
        free(s->queued);
        free(s->list);
        free(s->heap);
        free(s);
    }
    for (int f = 0; f < n_faults; f++)
        if (detecting[f] >= 0) {
            useful[detecting[f]] = 1;
            if (mark) {
                fault_class[f] = C_DETECTED_CAPTURE;
                fault_pattern[f] = first + detecting[f];
            }
        }
    free(detecting);
    free(one);
    free(zero);
}

static void add_pattern(const uint8_t *values) {
    if (n_patterns == cap_patterns) {
        cap_patterns = cap_patterns ? 2 * cap_patterns : 1024;
        patterns = realloc(patterns, (size_t)cap_patterns * n_vars);
        if (!patterns) die("out of memory");
    }
    memcpy(patterns + (size_t)n_patterns * n_vars, values, n_vars);
    n_patterns++;
}

/* keeps the patterns of [first, first + count) that are useful, moving them down */
static int keep_useful(int first, int count, const uint8_t *useful, int *renumber) {
    int kept = 0;
    for (int p = 0; p < count; p++) {
        if (useful[p]) {
            if (first + kept != first + p)
                memmove(patterns + (size_t)(first + kept) * n_vars, patterns + (size_t)(first + p) * n_vars, n_vars);
            renumber[p] = first + kept;
            kept++;
        } else {
            renumber[p] = -1;
        }
    }
    n_patterns = first + kept;
    return kept;
}

static int undetected_count(void) {
    int count = 0;
    for (int f = 0; f < n_faults; f++)
        if (fault_class[f] == C_NONE) count++;
    return count;
}

static void phase_random(void) {
    uint8_t *values = xmalloc(n_vars);
    int quiet = 0;
    for (int block = 0; block < random_blocks_max && quiet < random_stop; block++) {
        int first = n_patterns;
        for (int p = 0; p < 64; p++) {
            uint64_t state = mix(seed ^ mix(0x52414e44ULL + (uint64_t)block * 64 + p));
            for (int v = 0; v < n_vars; v++) {
                if ((v & 63) == 0) state = mix(state);
                values[v] = (uint8_t)((state >> (v & 63)) & 1);
            }
            /* most random patterns are clock captures: one in eight is a reset capture */
            values[var_index[control_node]] = (uint8_t)((mix(state) & 7) == 0);
            add_pattern(values);
        }
        int before = undetected_count();
        uint8_t useful[64] = {0};
        int renumber[64];
        simulate_block(first, 64, useful, 0);
        keep_useful(first, 64, useful, renumber);
        /* mark with the renumbered patterns */
        uint8_t again[64] = {0};
        int kept = n_patterns - first;
        if (kept) simulate_block(first, kept, again, 1);
        int after = undetected_count();
        fprintf(stderr, "engine: random block %d: %d patterns kept, %d faults detected, %d undetected\n", block, kept,
                before - after, after);
        if (before - after < 8) quiet++;
        else quiet = 0;
    }
    free(values);
}

/* ---------------------------------------------------------------- phase 3: PODEM */

typedef struct {
    uint8_t *g, *f;         /* 0, 1, 2 unknown */
    int *trail;             /* node ids whose values changed, with their old values */
    uint8_t *trail_g, *trail_f;
    int trail_size;
    int *queue;
    uint8_t *queued;
    int *bucket_next;
    uint8_t *visited;
    int *visit_list;
    int visit_count;
    int site, forced;
    uint8_t *free_var;      /* node is a decision variable that may be assigned */
    uint8_t *observe;       /* node is an observation point */
    int *stack_node;
    uint8_t *stack_value, *stack_flipped;
    int *stack_trail;
    int depth;
    int incomplete;         /* an objective was skipped because only the faulty value was unknown */
} podem_state;

static uint8_t *base_g;     /* frame with every decision variable unknown */
static uint8_t *cc0, *cc1;  /* controllability, saturating */
static uint8_t *shadow_free, *shadow_observe, *normal_free;

static inline uint8_t eval3(int n, const uint8_t *v) {
    const int *f = fin + fin_start[n];
    int k = fin_start[n + 1] - fin_start[n];
    int r;
    switch (type[n]) {
    case BUF:
        return v[f[0]];
    case NOT:
        return v[f[0]] == 2 ? 2 : (uint8_t)(1 - v[f[0]]);
    case AND:
    case NAND: {
        int x = 0;
        r = 1;
        for (int i = 0; i < k; i++) {
            if (v[f[i]] == 0) {
                r = 0;
                x = 0;
                break;
            }
            if (v[f[i]] == 2) x = 1;
        }
        if (r == 1 && x) r = 2;
        if (type[n] == NAND && r != 2) r = 1 - r;
        return (uint8_t)r;
    }
    case OR:
    case NOR: {
        int x = 0;
        r = 0;
        for (int i = 0; i < k; i++) {
            if (v[f[i]] == 1) {
                r = 1;
                x = 0;
                break;
            }
            if (v[f[i]] == 2) x = 1;
        }
        if (r == 0 && x) r = 2;
        if (type[n] == NOR && r != 2) r = 1 - r;
        return (uint8_t)r;
    }
    case XOR:
    case XNOR:
        r = 0;
        for (int i = 0; i < k; i++) {
            if (v[f[i]] == 2) return 2;
            r ^= v[f[i]];
        }
        if (type[n] == XNOR) r = 1 - r;
        return (uint8_t)r;
    case MUX: {
        uint8_t s = v[f[0]], a = v[f[1]], b = v[f[2]];
        if (s == 0) return a;
        if (s == 1) return b;
        return a == b ? a : 2;
    }
    case CONST0:
        return 0;
    case CONST1:
        return 1;
    default:
        return v[n];
    }
}

static podem_state *new_podem(void) {
    podem_state *p = xmalloc(sizeof(podem_state));
    p->g = xmalloc(N);
    p->f = xmalloc(N);
    p->trail = xmalloc(N * sizeof(int) * 2 + 16);
    p->trail_g = xmalloc(N * 2 + 16);
    p->trail_f = xmalloc(N * 2 + 16);
    p->queue = xmalloc(N * sizeof(int));
    p->queued = xmalloc(N);
    p->visited = xmalloc(N);
    p->visit_list = xmalloc(N * sizeof(int));
    p->stack_node = xmalloc((N + 1) * sizeof(int));
    p->stack_value = xmalloc(N + 1);
    p->stack_flipped = xmalloc(N + 1);
    p->stack_trail = xmalloc((N + 1) * sizeof(int));
    return p;
}

/* trail entries grow without bound within one search; reset per target */
static int trail_capacity(podem_state *p) {
    (void)p;
    return N * 2;
}

static void set_value(podem_state *p, int n, uint8_t g, uint8_t f) {
    if (p->trail_size >= trail_capacity(p)) {
        /* compact: cannot happen often; grow */
        die("PODEM trail overflow");
    }
    p->trail[p->trail_size] = n;
    p->trail_g[p->trail_size] = p->g[n];
    p->trail_f[p->trail_size] = p->f[n];
    p->trail_size++;
    p->g[n] = g;
    p->f[n] = f;
}

/* propagates a change at node start through its fanout, in topological order */
static void imply(podem_state *p, int start) {
    /* a simple sorted worklist: a binary heap on node ids */
    int size = 0;
    int *heap = p->queue;
#define PUSH(x)                                                                                                        \
    do {                                                                                                               \
        int _x = (x);                                                                                                  \
        if (!p->queued[_x]) {                                                                                          \
            p->queued[_x] = 1;                                                                                         \
            int _i = size++;                                                                                           \
            heap[_i] = _x;                                                                                             \
            while (_i > 0) {                                                                                           \
                int _p = (_i - 1) / 2;                                                                                 \
                if (heap[_p] <= heap[_i]) break;                                                                       \
                int _t = heap[_p];                                                                                     \
                heap[_p] = heap[_i];                                                                                   \
                heap[_i] = _t;                                                                                         \
                _i = _p;                                                                                               \
            }                                                                                                          \
        }                                                                                                              \
    } while (0)
    for (int i = fout_start[start]; i < fout_start[start + 1]; i++) PUSH(fout[i]);
    while (size) {
        int n = heap[0];
        heap[0] = heap[--size];
        int i = 0;
        for (;;) {
            int l = 2 * i + 1, r = l + 1, m = i;
            if (l < size && heap[l] < heap[m]) m = l;
            if (r < size && heap[r] < heap[m]) m = r;
            if (m == i) break;
            int t = heap[m];
            heap[m] = heap[i];
            heap[i] = t;
            i = m;
        }
        p->queued[n] = 0;
        uint8_t g = eval3(n, p->g);
        uint8_t f = n == p->site ? (uint8_t)p->forced : eval3(n, p->f);
        if (g == p->g[n] && f == p->f[n]) continue;
        set_value(p, n, g, f);
        for (int j = fout_start[n]; j < fout_start[n + 1]; j++) PUSH(fout[j]);
    }
#undef PUSH
}

static void undo_to(podem_state *p, int mark) {
    while (p->trail_size > mark) {
        p->trail_size--;
        int n = p->trail[p->trail_size];
        p->g[n] = p->trail_g[p->trail_size];
        p->f[n] = p->trail_f[p->trail_size];
    }
}

static inline int is_d(const podem_state *p, int n) {
    return p->g[n] != 2 && p->f[n] != 2 && p->g[n] != p->f[n];
}

static int detected_now(podem_state *p, const int *points, int count) {
    for (int i = 0; i < count; i++)
        if (is_d(p, points[i])) return 1;
    return 0;
}

static int x_path_any(podem_state *p, const int *frontier, int count) {
    /* breadth-first from all frontier nodes */
    int head = 0, tail = 0;
    int *q = p->visit_list;
    for (int i = 0; i < count; i++) {
        int n = frontier[i];
        if (!p->visited[n]) {
            p->visited[n] = 1;
            q[tail++] = n;
        }
    }
    int found = 0;
    while (head < tail && !found) {
        int m = q[head++];
        if (p->observe[m]) {
            found = 1;
            break;
        }
        for (int i = fout_start[m]; i < fout_start[m + 1]; i++) {
            int o = fout[i];
            if (p->visited[o]) continue;
            if (p->g[o] != 2 && p->f[o] != 2) continue;
            p->visited[o] = 1;
            q[tail++] = o;
        }
    }
    for (int i = 0; i < tail; i++) p->visited[q[i]] = 0;
    return found;
}

/* backtrace an objective (node, value) to an unassigned decision variable; returns the variable node or -1.
 * Depth-first with memory of failed nodes, so that it finds a variable whenever one can change the node. */
static int backtrace(podem_state *p, int n, int value, int *out_value) {
    /* iterative with an explicit stack of (node, value, next input to try) */
    typedef struct {
        int node, value, next;
    } frame;
    static __thread frame *stack = NULL;
    static __thread int capacity = 0;
    if (!stack) {
        capacity = 1024;
        stack = xmalloc(capacity * sizeof(frame));
    }
    int top = 0;
    int visits = 0;
    stack[top++] = (frame){n, value, 0};
    int result = -1;
    while (top) {
        frame *fr = &stack[top - 1];
        int m = fr->node, v = fr->value;
        if (fr->next == 0) {
            if (p->visited[m]) {
                top--;
                continue;
            }
            if (p->g[m] != 2) {
                top--;
                continue;
            }
            if (p->free_var[m]) {
                *out_value = v;
                result = m;
                break;
            }
        }
        int k = fin_start[m + 1] - fin_start[m];
        const int *fi = fin + fin_start[m];
        int t = type[m];
        if (is_source(m) || t == CONST0 || t == CONST1 || fr->next >= k + 1) {
            p->visited[m] = 1;
            p->visit_list[p->visit_count++] = m;
            visits++;
            top--;
            continue;
        }
        /* order of inputs: by controllability toward the needed value */
        int inv = (t == NOT || t == NAND || t == NOR || t == XNOR);
        int need = inv ? 1 - v : v;
        int choice = -1, choice_value = 0;
        if (t == MUX) {
            uint8_t s = p->g[fi[0]];
            /* try: known select -> that input; else the select toward an input, then the inputs */
            int order[3], values[3], count = 0;
            if (s == 0) {
                order[count] = fi[1];
                values[count++] = v;
            } else if (s == 1) {
                order[count] = fi[2];
                values[count++] = v;
            } else {
                int cost_a = v ? cc1[fi[1]] : cc0[fi[1]];
                int cost_b = v ? cc1[fi[2]] : cc0[fi[2]];
                if (p->g[fi[1]] == v) {
                    order[count] = fi[0];
                    values[count++] = 0;
                }
                if (p->g[fi[2]] == v) {
                    order[count] = fi[0];
                    values[count++] = 1;
                }
                if (cost_a <= cost_b) {
                    order[count] = fi[0];
                    values[count++] = 0;
                    order[count] = fi[1];
                    values[count++] = v;
                } else {
                    order[count] = fi[0];
                    values[count++] = 1;
                    order[count] = fi[2];
                    values[count++] = v;
                }
                if (count > 3) count = 3;
            }
            if (fr->next < count) {
                choice = order[fr->next];
                choice_value = values[fr->next];
            }
        } else if (t == XOR || t == XNOR) {
            /* any unknown input; its value from the known parity of the others, else 0 */
            int index = 0;
            for (int i = 0; i < k; i++) {
                if (p->g[fi[i]] != 2) continue;
                if (index == fr->next) {
                    int parity = 0, unknown = 0;
                    for (int j = 0; j < k; j++) {
                        if (j == i) continue;
                        if (p->g[fi[j]] == 2) unknown = 1;
                        else parity ^= p->g[fi[j]];
                    }
                    choice = fi[i];
                    choice_value = unknown ? 0 : (need ^ parity);
                    break;
                }
                index++;
            }
        } else if (t == BUF || t == NOT) {
            if (fr->next == 0) {
                choice = fi[0];
                choice_value = need;
            }
        } else {
            /* and/or families: controlling value c; output != controlled needs all inputs non-controlling */
            int c = (t == AND || t == NAND) ? 0 : 1;
            int all = (need != c);
            /* candidates: unknown inputs sorted by cost; for "all" the hardest first, else the easiest first */
            int best = -1;
            int nk = k < 64 ? k : 64;
            /* select the fr->next-th candidate in cost order */
            int order_index = 0;
            uint8_t picked[64] = {0};
            for (order_index = 0; order_index <= fr->next && order_index < nk; order_index++) {
                best = -1;
                int best_cost = 0;
                for (int i = 0; i < nk; i++) {
                    if (picked[i] || p->g[fi[i]] != 2) continue;
                    int cost = need == c ? (c ? cc1[fi[i]] : cc0[fi[i]]) : (c ? cc0[fi[i]] : cc1[fi[i]]);
                    int better = best < 0 || (all ? cost > best_cost : cost < best_cost);
                    if (better) {
                        best = i;
                        best_cost = cost;
                    }
                }
                if (best < 0) break;
                picked[best] = 1;
            }
            if (best >= 0 && order_index == fr->next + 1) {
                choice = fi[best];
                choice_value = all ? 1 - c : c;
            }
        }
        fr->next++;
        if (choice < 0) {
            p->visited[m] = 1;
            p->visit_list[p->visit_count++] = m;
            top--;
            continue;
        }
        if (top == capacity) {
            capacity *= 2;
            stack = realloc(stack, capacity * sizeof(frame));
            if (!stack) die("out of memory");
        }
        stack[top++] = (frame){choice, choice_value, 0};
    }
    (void)visits;
    return result;
}

static void clear_visits(podem_state *p) {
    for (int i = 0; i < p->visit_count; i++) p->visited[p->visit_list[i]] = 0;
    p->visit_count = 0;
}

/* one objective: activation, else a side input of a D-frontier gate; returns the decision (node, value) */
static int next_decision(podem_state *p, int *frontier, int frontier_count, int *value) {
    int s = p->site;
    if (p->g[s] == 2) {
        clear_visits(p);
        int d = backtrace(p, s, 1 - p->forced, value);
        clear_visits(p);
        return d;
    }
    for (int i = 0; i < frontier_count; i++) {
        int n = frontier[i];
        const int *fi = fin + fin_start[n];
        int k = fin_start[n + 1] - fin_start[n];
        int t = type[n];
        for (int j = 0; j < k; j++) {
            int in = fi[j];
            if (p->g[in] != 2 && p->f[in] != 2) continue;
            if (is_d(p, in)) continue;
            if (p->g[in] != 2) {
                p->incomplete = 1;
                continue;
            }
            int want;
            if (t == AND || t == NAND) want = 1;
            else if (t == OR || t == NOR) want = 0;
            else if (t == MUX) {
                /* a D on a data input needs the select on it; a D on the select needs differing data inputs */
                if (is_d(p, fi[0])) {
                    want = j == 1 ? 1 - (p->g[fi[2]] == 2 ? 0 : p->g[fi[2]]) : 1 - (p->g[fi[1]] == 2 ? 0 : p->g[fi[1]]);
                } else if (j == 0) {
                    want = is_d(p, fi[1]) ? 0 : 1;
                } else {
                    continue;
                }
            } else want = 0;
            if (p->g[in] != 2) continue;
            clear_visits(p);
            int d = backtrace(p, in, want, value);
            clear_visits(p);
            if (d >= 0) return d;
        }
    }
    return -1;
}

static int collect_frontier(podem_state *p, int *frontier) {
    /* gates with a D at an input and an unknown output: searched over the fault's fanout cone */
    int count = 0;
    int head = 0, tail = 0;
    int *q = p->visit_list;
    q[tail++] = p->site;
    p->visited[p->site] = 1;
    while (head < tail) {
        int m = q[head++];
        if (!is_d(p, m)) continue;
        for (int i = fout_start[m]; i < fout_start[m + 1]; i++) {
            int o = fout[i];
            if (p->visited[o]) continue;
            p->visited[o] = 1;
            q[tail++] = o;
            if (p->g[o] == 2 || p->f[o] == 2) frontier[count++] = o;
        }
    }
    for (int i = 0; i < tail; i++) p->visited[q[i]] = 0;
    return count;
}

enum { P_FOUND, P_UNTESTABLE, P_ABORTED };

/* PODEM for one fault from the base frame; the test cube is left in p->g for the decision variables */
static int podem(podem_state *p, int f, const uint8_t *start_g, const uint8_t *start_f, const int *points, int npoints,
                 int limit) {
    p->site = site_node[fault_site[f]];
    p->forced = site_forced[2 * fault_site[f] + fault_stuck[f]];
    memcpy(p->g, start_g, N);
    memcpy(p->f, start_f, N);
    p->trail_size = 0;
    p->depth = 0;
    p->incomplete = 0;
    /* inject */
    if (p->f[p->site] != p->forced) {
        set_value(p, p->site, p->g[p->site], (uint8_t)p->forced);
        imply(p, p->site);
    }
    int *frontier = xmalloc(N * sizeof(int));
    int backtracks = 0;
    int outcome = P_UNTESTABLE;
    for (;;) {
        int fail = 0;
        if (detected_now(p, points, npoints)) {
            outcome = P_FOUND;
            break;
        }
        if (p->g[p->site] != 2 && p->g[p->site] == p->forced) fail = 1;
        int count = 0;
        int value = 0, decision = -1;
        if (!fail) {
            if (p->g[p->site] != 2) {
                count = collect_frontier(p, frontier);
                if (count == 0 || !x_path_any(p, frontier, count)) fail = 1;
            }
        }
        if (!fail) {
            decision = next_decision(p, frontier, count, &value);
            if (decision < 0) fail = 1;
        }
        if (!fail) {
            p->stack_node[p->depth] = decision;
            p->stack_value[p->depth] = (uint8_t)value;
            p->stack_flipped[p->depth] = 0;
            p->stack_trail[p->depth] = p->trail_size;
            p->depth++;
            set_value(p, decision, (uint8_t)value, (uint8_t)value);
            imply(p, decision);
            continue;
        }
        /* backtrack */
        while (p->depth > 0 && p->stack_flipped[p->depth - 1]) {
            p->depth--;
            undo_to(p, p->stack_trail[p->depth]);
        }
        if (p->depth == 0) {
            outcome = p->incomplete ? P_ABORTED : P_UNTESTABLE;
            break;
        }
        if (++backtracks > limit) {
            outcome = P_ABORTED;
            break;
        }
        int top = p->depth - 1;
        undo_to(p, p->stack_trail[top]);
        p->stack_value[top] = (uint8_t)(1 - p->stack_value[top]);
        p->stack_flipped[top] = 1;
        int node = p->stack_node[top];
        set_value(p, node, p->stack_value[top], p->stack_value[top]);
        imply(p, node);
    }
    free(frontier);
    return outcome;
}

static void compute_controllability(const uint8_t *free_var) {
    for (int n = 0; n < N; n++) {
        int t = type[n];
        const int *fi = fin + fin_start[n];
        int k = fin_start[n + 1] - fin_start[n];
        int c0, c1;
        if (free_var[n]) {
            c0 = c1 = 1;
        } else if (is_source(n)) {
            c0 = c1 = 255;
            if (type[n] == INPUT) {
                for (int i = 0; i < n_inputs; i++)
                    if (in_node[i] == n && in_capture[i] >= 0) {
                        c0 = in_capture[i] ? 255 : 0;
                        c1 = in_capture[i] ? 0 : 255;
                    }
            }
        } else if (t == CONST0) {
            c0 = 0;
            c1 = 255;
        } else if (t == CONST1) {
            c0 = 255;
            c1 = 0;
        } else if (t == BUF || t == NOT) {
            c0 = cc0[fi[0]];
            c1 = cc1[fi[0]];
            if (t == NOT) {
                int x = c0;
                c0 = c1;
                c1 = x;
            }
        } else if (t == AND || t == NAND || t == OR || t == NOR) {
            int all = 0, any = 255;
            int is_and = (t == AND || t == NAND);
            for (int i = 0; i < k; i++) {
                int nc = is_and ? cc1[fi[i]] : cc0[fi[i]];
                int cv = is_and ? cc0[fi[i]] : cc1[fi[i]];
                all += nc;
                if (cv < any) any = cv;
            }
            if (all > 254) all = 254;
            if (any < 254) any++;
            int out_all = all + 1 > 254 ? 254 : all + 1;
            if (is_and) {
                c1 = out_all;
                c0 = any;
            } else {
                c0 = out_all;
                c1 = any;
            }
            if (t == NAND || t == NOR) {
                int x = c0;
                c0 = c1;
                c1 = x;
            }
        } else if (t == XOR || t == XNOR) {
            int s = 0;
            for (int i = 0; i < k; i++) s += (cc0[fi[i]] < cc1[fi[i]] ? cc0[fi[i]] : cc1[fi[i]]);
            if (s > 253) s = 253;
            c0 = c1 = s + 1;
        } else if (t == MUX) {
            int a0 = cc0[fi[1]] + (cc0[fi[0]]), a1 = cc1[fi[1]] + cc0[fi[0]];
            int b0 = cc0[fi[2]] + cc1[fi[0]], b1 = cc1[fi[2]] + cc1[fi[0]];
            c0 = (a0 < b0 ? a0 : b0) + 1;
            c1 = (a1 < b1 ? a1 : b1) + 1;
            if (c0 > 254) c0 = 254;
            if (c1 > 254) c1 = 254;
        } else {
            c0 = c1 = 255;
        }
        cc0[n] = (uint8_t)(c0 > 255 ? 255 : c0);
        cc1[n] = (uint8_t)(c1 > 255 ? 255 : c1);
    }
}

static void base_frame(uint8_t *g, const uint8_t *free_var) {
    for (int n = 0; n < N; n++) g[n] = 2;
    for (int i = 0; i < n_inputs; i++)
        if (in_capture[i] >= 0) g[in_node[i]] = (uint8_t)in_capture[i];
    for (int n = 0; n < N; n++) {
        if (is_source(n)) {
            if (!free_var[n] && type[n] != INPUT) g[n] = 2;
            continue;
        }
        g[n] = eval3(n, g);
    }
}

static void simulate_and_keep(int first);

static int *normal_points, n_normal_points, *shadow_points, n_shadow_points;

static void phase_podem(double budget_seconds) {
    normal_free = xmalloc(N);
    shadow_free = xmalloc(N);
    for (int v = 0; v < n_vars; v++) normal_free[var_node[v]] = shadow_free[var_node[v]] = 1;
    for (int n = 0; n < N; n++)
        if (type[n] == XMACRO) shadow_free[n] = 1;
    normal_points = obs_list;
    n_normal_points = n_obs;
    shadow_points = xmalloc((n_obs + n_macro_obs) * sizeof(int));
    memcpy(shadow_points, obs_list, n_obs * sizeof(int));
    memcpy(shadow_points + n_obs, macro_obs, n_macro_obs * sizeof(int));
    n_shadow_points = n_obs + n_macro_obs;
    shadow_observe = xmalloc(N);
    for (int i = 0; i < n_shadow_points; i++) shadow_observe[shadow_points[i]] = 1;

    cc0 = xmalloc(N);
    cc1 = xmalloc(N);
    compute_controllability(normal_free);
    base_g = xmalloc(N);
    base_frame(base_g, normal_free);
    uint8_t *shadow_base = xmalloc(N);
    uint8_t *shadow_cc0 = xmalloc(N), *shadow_cc1 = xmalloc(N);
    uint8_t *normal_cc0 = cc0, *normal_cc1 = cc1;
    cc0 = shadow_cc0;
    cc1 = shadow_cc1;
    compute_controllability(shadow_free);
    cc0 = normal_cc0;
    cc1 = normal_cc1;
    base_frame(shadow_base, shadow_free);

    int *todo = xmalloc(n_faults * sizeof(int));
    double started = now();
    int batch_size = 256;
    uint8_t *cubes = xmalloc((size_t)batch_size * n_vars);
    int *outcome = xmalloc(batch_size * sizeof(int));
    int searched = 0, found = 0, untestable = 0, aborted = 0;
    for (int round = 0; round < 2; round++) {
    /* the second round takes the aborted faults again with ten times the backtrack limit */
    int limit = round ? 10 * backtrack_limit : backtrack_limit;
    if (round) {
        for (int f = 0; f < n_faults; f++)
            if (fault_class[f] == C_NOT_DECIDED_ABORT) fault_class[f] = C_NONE;
        aborted = 0;
    }
    for (;;) {
        int count = 0;
        for (int f = 0; f < n_faults && count < batch_size; f++)
            if (fault_class[f] == C_NONE) todo[count++] = f;
        if (count == 0) break;
        if (now() - started > budget_seconds) {
            fprintf(stderr, "engine: PODEM time budget of %.0f s spent; %d faults left not decided\n", budget_seconds,
                    undetected_count());
            for (int f = 0; f < n_faults; f++)
                if (fault_class[f] == C_NONE) fault_class[f] = C_NOT_DECIDED_ABORT;
            break;
        }
#pragma omp parallel
        {
            podem_state *p = new_podem();
            p->free_var = normal_free;
            p->observe = is_obs;
#pragma omp for schedule(dynamic, 1)
            for (int i = 0; i < count; i++) {
                int f = todo[i];
                int r = podem(p, f, base_g, base_g, normal_points, n_normal_points, limit);
                outcome[i] = r;
                if (r == P_FOUND) {
                    uint64_t state = mix(seed ^ mix(0x504f44454dULL + (uint64_t)fault_id[f]));
                    for (int v = 0; v < n_vars; v++) {
                        uint8_t value = p->g[var_node[v]];
                        if (value == 2) {
                            if ((v & 63) == 0) state = mix(state);
                            value = (uint8_t)((state >> (v & 63)) & 1);
                        }
                        cubes[(size_t)i * n_vars + v] = value;
                    }
                    /* an unassigned capture kind is a clock capture */
                    if (p->g[control_node] == 2) cubes[(size_t)i * n_vars + var_index[control_node]] = 0;
                }
            }
            free(p->g);
            free(p->f);
            free(p->trail);
            free(p->trail_g);
            free(p->trail_f);
            free(p->queue);
            free(p->queued);
            free(p->visited);
            free(p->visit_list);
            free(p->stack_node);
            free(p->stack_value);
            free(p->stack_flipped);
            free(p->stack_trail);
            free(p);
        }
        /* untestable ones: the same search with the macros' outputs free and their inputs observed */
        int *second = xmalloc(count * sizeof(int));
        int n_second = 0;
        for (int i = 0; i < count; i++)
            if (outcome[i] == P_UNTESTABLE) second[n_second++] = i;
        int *second_outcome = xmalloc((n_second + 1) * sizeof(int));
#pragma omp parallel
        {
            podem_state *p = new_podem();
            p->free_var = shadow_free;
            p->observe = shadow_observe;
#pragma omp for schedule(dynamic, 1)
            for (int j = 0; j < n_second; j++) {
                int f = todo[second[j]];
                second_outcome[j] = podem(p, f, shadow_base, shadow_base, shadow_points, n_shadow_points, limit);
            }
            free(p->g);
            free(p->f);
            free(p->trail);
            free(p->trail_g);
            free(p->trail_f);
            free(p->queue);
            free(p->queued);
            free(p->visited);
            free(p->visit_list);
            free(p->stack_node);
            free(p->stack_value);
            free(p->stack_flipped);
            free(p->stack_trail);
            free(p);
        }
        int first = n_patterns;
        for (int i = 0; i < count; i++) {
            int f = todo[i];
            searched++;
            if (outcome[i] == P_FOUND) {
                add_pattern(cubes + (size_t)i * n_vars);
                found++;
            } else if (outcome[i] == P_ABORTED) {
                fault_class[f] = C_NOT_DECIDED_ABORT;
                aborted++;
            }
        }
        for (int j = 0; j < n_second; j++) {
            int f = todo[second[j]];
            if (second_outcome[j] == P_FOUND) {
                fault_class[f] = C_MEMORY_SHADOW;
            } else if (second_outcome[j] == P_UNTESTABLE) {
                int s = site_node[fault_site[f]];
                int forced = site_forced[2 * fault_site[f] + fault_stuck[f]];
                /* tied: the site holds the stuck value in the capture frame and in shift */
                int tied = base_g[s] == forced && node_hard[s] && node_hard_value[s] == forced;
                fault_class[f] = tied ? C_UNTESTABLE_TIED : C_UNTESTABLE_REDUNDANT;
                untestable++;
            } else {
                fault_class[f] = C_NOT_DECIDED_ABORT;
                aborted++;
            }
        }
        free(second);
        free(second_outcome);
        /* simulate the new patterns in blocks of 64, keeping those that detect a fault first */
        simulate_and_keep(first);
        /* a fault whose own test did not detect it in the simulation would loop; the search is trusted only with
         * the simulation's confirmation */
        for (int i = 0; i < count; i++) {
            int f = todo[i];
            if (outcome[i] == P_FOUND && fault_class[f] == C_NONE) fault_class[f] = C_NOT_DECIDED_ABORT;
        }
        fprintf(stderr, "engine: PODEM batch (limit %d): %d searched, %d tests, %d untestable, %d aborted, %d patterns, "
                        "%d left (%.0f s)\n",
                limit, searched, found, untestable, aborted, n_patterns, undetected_count(), now() - started);
    }
    }
    free(todo);
    free(cubes);
    free(outcome);
}

/* ---------------------------------------------------------------- phase 4: reverse-order compaction */

/* simulates the patterns from index first to the end in blocks of 64, keeping only those that detect a fault first;
 * the kept patterns close up behind index first */
static void simulate_and_keep(int first) {
    int total = n_patterns;
    int read = first, written = first;
    while (read < total) {
        int size = total - read < 64 ? total - read : 64;
        if (written != read)
            memmove(patterns + (size_t)written * n_vars, patterns + (size_t)read * n_vars, (size_t)size * n_vars);
        uint8_t useful[64] = {0};
        int renumber[64];
        simulate_block(written, size, useful, 0);
        int kept = keep_useful(written, size, useful, renumber);
        uint8_t again[64] = {0};
        if (kept) simulate_block(written, kept, again, 1);
        written += kept;
        read += size;
    }
    n_patterns = written;
}

static void phase_compact(void) {
    /* forget the capture detections and simulate the patterns from the last to the first */
    int before = n_patterns;
    for (int f = 0; f < n_faults; f++)
        if (fault_class[f] == C_DETECTED_CAPTURE) {
            fault_class[f] = C_NONE;
            fault_pattern[f] = -1;
        }
    uint8_t *reversed = xmalloc((size_t)n_patterns * n_vars + 1);
    for (int p = 0; p < n_patterns; p++)
        memcpy(reversed + (size_t)p * n_vars, patterns + (size_t)(n_patterns - 1 - p) * n_vars, n_vars);
    memcpy(patterns, reversed, (size_t)n_patterns * n_vars);
    free(reversed);
    simulate_and_keep(0);
    int lost = undetected_count();
    fprintf(stderr, "engine: compaction: %d patterns of %d kept, %d faults undetected after it\n", n_patterns, before,
            lost);
    if (lost) die("compaction lost detected faults");
}

/* ---------------------------------------------------------------- phase 5: last simulation */

static int last_simulated(int c) {
    return c == C_NOT_DECIDED_ABORT || c == C_MEMORY_SHADOW || c == C_NOT_DECIDED_SHIFT || c == C_NOT_DECIDED_RESET;
}

static int last_counted(int c) {
    return c == C_NOT_DECIDED_ABORT || c == C_MEMORY_SHADOW;
}

static void phase_last_simulation(void) {
    last_former = xmalloc(n_faults);
    last_frame_only = xmalloc(n_faults);
    uint8_t *former = xmalloc(n_faults);
    int simulated = 0;
    for (int f = 0; f < n_faults; f++) {
        former[f] = fault_class[f];
        if (last_simulated(fault_class[f])) {
            fault_class[f] = C_NONE;
            simulated++;
        }
    }
    /* every final pattern in blocks of 64, in order: a fault takes the first block and lane that detect it */
    for (int first = 0; first < n_patterns; first += 64) {
        int count = n_patterns - first < 64 ? n_patterns - first : 64;
        uint8_t useful[64] = {0};
        simulate_block(first, count, useful, 1);
    }
    int moved[C_NOT_DECIDED_RESET + 1] = {0}, frame_only[C_NOT_DECIDED_RESET + 1] = {0};
    for (int f = 0; f < n_faults; f++) {
        if (!last_simulated(former[f])) continue;
        if (fault_class[f] == C_DETECTED_CAPTURE && last_counted(former[f])) {
            last_former[f] = former[f];
            moved[former[f]]++;
            continue;
        }
        if (fault_class[f] == C_DETECTED_CAPTURE) {
            frame_only[former[f]]++;
            last_frame_only[f] = 1;
        }
        fault_class[f] = former[f];
        fault_pattern[f] = -1;
    }
    free(former);
    last_simulation_run = 1;
    fprintf(stderr, "engine: last simulation: %d faults against %d patterns; detected and counted: %d not decided by "
                    "the search, %d memory shadow; detected in the frame but not counted: %d that change the shift, %d "
                    "that can make a clear follow a flop\n",
            simulated, n_patterns, moved[C_NOT_DECIDED_ABORT], moved[C_MEMORY_SHADOW], frame_only[C_NOT_DECIDED_SHIFT],
            frame_only[C_NOT_DECIDED_RESET]);
}

/* ---------------------------------------------------------------- output */

static void write_results(const char *path) {
    FILE *out = fopen(path, "w");
    if (!out) die("cannot write the results");
    fprintf(out, "atpg-results 2\n");
    fprintf(out, "last_simulation %d\n", last_simulation_run);
    fprintf(out, "chain_resolved %d\n", chain_resolved);
    fprintf(out, "variables %d\n", n_vars);
    for (int v = 0; v < n_vars; v++) fprintf(out, "%d\n", var_node[v]);
    fprintf(out, "patterns %d\n", n_patterns);
    word *one = xmalloc(N * sizeof(word)), *zero = xmalloc(N * sizeof(word));
    char *line = xmalloc(n_vars + n_flops + n_outputs + 16);
    for (int first = 0; first < n_patterns; first += 64) {
        int count = n_patterns - first < 64 ? n_patterns - first : 64;
        load_patterns_word(first, count, one, zero);
        eval_all(one, zero);
        for (int p = 0; p < count; p++) {
            for (int v = 0; v < n_vars; v++) line[v] = (char)('0' + patterns[(size_t)(first + p) * n_vars + v]);
            line[n_vars] = 0;
            fprintf(out, "%s ", line);
            for (int i = 0; i < n_flops; i++) {
                int n = flop_next[i];
                line[i] = ((one[n] >> p) & 1) ? '1' : ((zero[n] >> p) & 1) ? '0' : 'X';
            }
            line[n_flops] = 0;
            fprintf(out, "%s ", line);
            for (int i = 0; i < n_outputs; i++) {
                int n = out_obs[i];
                line[i] = ((one[n] >> p) & 1) ? '1' : ((zero[n] >> p) & 1) ? '0' : 'X';
            }
            line[n_outputs] = 0;
            fprintf(out, "%s\n", line);
        }
    }
    fprintf(out, "faults %d\n", n_faults);
    /* the last column: the class before the last simulation for a fault it counted as detected, frame_only for one
     * it detected in the frame without counting it, - otherwise */
    for (int f = 0; f < n_faults; f++) {
        const char *last = "-";
        if (last_simulation_run && last_former[f]) last = CLASS_NAMES[last_former[f]];
        else if (last_simulation_run && last_frame_only[f]) last = "frame_only";
        fprintf(out, "%d %s %d %s\n", fault_id[f], CLASS_NAMES[fault_class[f]],
                fault_class[f] == C_DETECTED_CAPTURE ? fault_pattern[f] : -1, last);
    }
    fprintf(out, "end\n");
    fclose(out);
    free(one);
    free(zero);
    free(line);
}

int main(int argc, char **argv) {
    const char *model = NULL, *results = NULL;
    double budget = 1800;
    for (int i = 1; i < argc; i++) {
        if (!strcmp(argv[i], "--model") && i + 1 < argc) model = argv[++i];
        else if (!strcmp(argv[i], "--results") && i + 1 < argc) results = argv[++i];
        else if (!strcmp(argv[i], "--seed") && i + 1 < argc) seed = strtoull(argv[++i], NULL, 10);
        else if (!strcmp(argv[i], "--threads") && i + 1 < argc) threads = atoi(argv[++i]);
        else if (!strcmp(argv[i], "--backtracks") && i + 1 < argc) backtrack_limit = atoi(argv[++i]);
        else if (!strcmp(argv[i], "--random-blocks") && i + 1 < argc) random_blocks_max = atoi(argv[++i]);
        else if (!strcmp(argv[i], "--random-stop") && i + 1 < argc) random_stop = atoi(argv[++i]);
        else if (!strcmp(argv[i], "--budget") && i + 1 < argc) budget = atof(argv[++i]);
        else if (!strcmp(argv[i], "--no-search")) no_search = 1;
        else if (!strcmp(argv[i], "--no-last-simulation")) no_last_simulation = 1;
        else die("usage: engine --model M --results R [--seed S] [--threads T] [--backtracks B] [--random-blocks K] "
                 "[--no-search] [--no-last-simulation]");
    }
    if (!model || !results) die("--model and --results are needed");
    /* ATPG_DEBUG_CHAIN=FAULT prints the chain test's outcome for one representative fault at every start and stops */
    const char *debug = getenv("ATPG_DEBUG_CHAIN");
#ifdef _OPENMP
    omp_set_num_threads(threads);
#endif
    double t0 = now();
    read_model(model);
    derive();
    fault_class = xmalloc(n_faults);
    fault_pattern = xmalloc(n_faults * sizeof(int));
    for (int f = 0; f < n_faults; f++) fault_pattern[f] = -1;
    fprintf(stderr, "engine: %d nodes, %d flops, %d inputs, %d outputs, %d faults, %d variables (%.1f s)\n", N, n_flops,
            n_inputs, n_outputs, n_faults, n_vars, now() - t0);
    if (debug) {
        int id = atoi(debug), f = -1;
        for (int i = 0; i < n_faults; i++)
            if (fault_id[i] == id) f = i;
        if (f < 0) die("no such representative");
        word *one = xmalloc(N * sizeof(word)), *zero = xmalloc(N * sizeof(word));
        int site = site_node[fault_site[f]];
        fprintf(stderr, "fault %d site node %d type %d forced %d shift kind %d in_r %d hard %d value %d\n", id, site,
                type[site], site_forced[2 * fault_site[f] + fault_stuck[f]], fault_shift[f], node_in_r[site],
                node_hard[site], node_hard_value[site]);
        for (int start = -1; start <= 1; start++)
            for (int full = 0; full <= 1; full++)
                fprintf(stderr, "start %d full %d: detected %d\n", start, full,
                        (int)(chain_word(&f, 1, start, full, one, zero) & 1));
        return 0;
    }
    phase_chain();
    fprintf(stderr, "engine: chain test done (%.1f s)\n", now() - t0);
    phase_random();
    fprintf(stderr, "engine: random patterns done, %d patterns (%.1f s)\n", n_patterns, now() - t0);
    if (no_search) {
        for (int f = 0; f < n_faults; f++)
            if (fault_class[f] == C_NONE) fault_class[f] = C_NOT_DECIDED_ABORT;
    } else {
        phase_podem(budget);
    }
    fprintf(stderr, "engine: deterministic patterns done, %d patterns (%.1f s)\n", n_patterns, now() - t0);
    phase_compact();
    if (!no_last_simulation) {
        phase_last_simulation();
        fprintf(stderr, "engine: last simulation done (%.1f s)\n", now() - t0);
    } else {
        fprintf(stderr, "engine: last simulation turned off (--no-last-simulation)\n");
    }
    write_results(results);
    fprintf(stderr, "engine: done (%.1f s)\n", now() - t0);
    return 0;
}
