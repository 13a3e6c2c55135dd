// -----------------------------------------------------------------------------
// faultsim.cpp : three-valued fault simulation and fault cone CNF
// -----------------------------------------------------------------------------

#include <algorithm>
#include <cstdint>
#include <cstring>
#include <thread>
#include <vector>

namespace {

// Source kinds and observed kinds, as model.py numbers them
enum { FREE, CONSTANT_0, CONSTANT_1, UNKNOWN, MODE_0, MODE_1, MACRO_OUT, NOT_SOURCE = 255 };
enum { OBSERVE_FLOP, OBSERVE_PORT, OBSERVE_MASKED, OBSERVE_MACRO };
// Mode flags of a search
enum { OPEN_MACROS = 1, FREE_MODE = 2, UNMASK = 4, FREE_TIES = 8, SHIFT = 16 };

typedef uint64_t Word;

struct Scratch {
    std::vector<Word> one, zero;
    std::vector<uint32_t> stamp;
    std::vector<uint32_t> queued;
    std::vector<std::vector<int>> bucket;
    uint32_t current = 0;
};

struct Context {
    int nets = 0, nodes = 0, types = 0;
    std::vector<int> node_type, input_start, input_net, output_net, level;
    std::vector<int> prime_start, literal_start, literal;
    std::vector<uint8_t> source_kind;
    std::vector<int> fanout_start, fanout_node, fanout_position, driver;
    std::vector<int> observed_net, observed_kind, observed_of_net;
    std::vector<int> free_nets, scan_enable_nets;
    int levels = 0;
    // faults
    std::vector<int> fault_kind, fault_net, fault_value, fault_pin_start, fault_pin_node, fault_pin_position;
    // a stem may stand for more than one net of the model (its copy after
    // the capture edge)
    std::vector<int> fault_alias_start, fault_alias_net;
    // good values
    std::vector<Word> one, zero;
    std::vector<Scratch> scratch;
    // variables of the whole good circuit, for incremental search
    int whole_mode = -1;
    std::vector<int> whole_one, whole_zero;
};

// Nets that an unknown source can reach in a mode
std::vector<uint8_t> unknown_nets(const Context& c, int mode) {
    std::vector<uint8_t> unknown(c.nets, 0);
    for (int net = 0; net < c.nets; ++net) {
        if (c.driver[net] >= 0) continue;
        int kind = c.source_kind[net];
        unknown[net] = kind == UNKNOWN || (kind == MACRO_OUT && !(mode & OPEN_MACROS)) || kind == NOT_SOURCE;
    }
    for (int node = 0; node < c.nodes; ++node) {
        uint8_t any = 0;
        for (int k = c.input_start[node]; k < c.input_start[node + 1]; ++k) any |= unknown[c.input_net[k]];
        unknown[c.output_net[node]] = any;
    }
    return unknown;
}

inline void evaluate(const Context& c, int node, const Word* in_one, const Word* in_zero, Word& out_one, Word& out_zero) {
    int type = c.node_type[node];
    Word result[2] = {0, 0};
    for (int polarity = 0; polarity < 2; ++polarity) {
        int first = c.prime_start[2 * type + polarity];
        int last = c.prime_start[2 * type + polarity + 1];
        Word sum = 0;
        for (int prime = first; prime < last; ++prime) {
            Word product = ~Word(0);
            for (int k = c.literal_start[prime]; k < c.literal_start[prime + 1]; ++k) {
                int lit = c.literal[k];
                int index = lit >> 1;
                product &= (lit & 1) ? in_one[index] : in_zero[index];
            }
            sum |= product;
        }
        result[polarity] = sum;
    }
    out_one = result[0];
    out_zero = result[1];
}

void good_simulation(Context& c, const Word* free_values, Word valid, int mode,
                     const std::vector<std::pair<int, int>>* held = nullptr) {
    for (int net = 0; net < c.nets; ++net) {
        switch (c.source_kind[net]) {
            case CONSTANT_0: c.one[net] = 0; c.zero[net] = ~Word(0); break;
            case CONSTANT_1: c.one[net] = ~Word(0); c.zero[net] = 0; break;
            case MODE_0: c.one[net] = 0; c.zero[net] = ~Word(0); break;
            case MODE_1: c.one[net] = ~Word(0); c.zero[net] = 0; break;
            case UNKNOWN: case MACRO_OUT: c.one[net] = 0; c.zero[net] = 0; break;
            default: break;
        }
    }
    if (mode & SHIFT)
        for (int net : c.scan_enable_nets) { c.one[net] = ~Word(0); c.zero[net] = 0; }
    for (size_t k = 0; k < c.free_nets.size(); ++k) {
        int net = c.free_nets[k];
        c.one[net] = free_values[2 * k] & valid;
        c.zero[net] = free_values[2 * k + 1] & valid;
    }
    if (held)
        for (auto& item : *held) {
            c.one[item.first] = item.second ? ~Word(0) : 0;
            c.zero[item.first] = item.second ? 0 : ~Word(0);
        }
    Word in_one[16], in_zero[16];
    for (int node = 0; node < c.nodes; ++node) {
        int count = c.input_start[node + 1] - c.input_start[node];
        for (int k = 0; k < count; ++k) {
            int net = c.input_net[c.input_start[node] + k];
            in_one[k] = c.one[net];
            in_zero[k] = c.zero[net];
        }
        evaluate(c, node, in_one, in_zero, c.one[c.output_net[node]], c.zero[c.output_net[node]]);
    }
}

std::vector<int> site_nets(const Context& c, int fault) {
    std::vector<int> nets;
    if (c.fault_kind[fault] != 0) return nets;
    nets.push_back(c.fault_net[fault]);
    for (int k = c.fault_alias_start[fault]; k < c.fault_alias_start[fault + 1]; ++k) nets.push_back(c.fault_alias_net[k]);
    return nets;
}

bool observed_in_mode(int kind, int mode) {
    if (kind == OBSERVE_FLOP || kind == OBSERVE_PORT) return true;
    if (kind == OBSERVE_MASKED) return (mode & UNMASK) != 0;
    return (mode & OPEN_MACROS) != 0;
}

// One fault against the good values of up to 64 patterns: the patterns in
// which some observed point differs. With detail, the difference of every
// observed point goes into detail[observed index].
Word propagate_fault(Context& c, Scratch& s, int fault, Word valid, int mode, Word* detail) {
    Word stuck_one = c.fault_value[fault] ? ~Word(0) : 0;
    Word stuck_zero = ~stuck_one;
    ++s.current;
    if (s.current == 0) {
        std::fill(s.stamp.begin(), s.stamp.end(), 0);
        std::fill(s.queued.begin(), s.queued.end(), 0);
        s.current = 1;
    }
    uint32_t now = s.current;
    int low = c.levels, high = -1;
    Word detected = 0;
    auto schedule = [&](int node) {
        if (s.queued[node] != now) {
            s.queued[node] = now;
            int l = c.level[node];
            s.bucket[l].push_back(node);
            low = std::min(low, l);
            high = std::max(high, l);
        }
    };
    auto observe = [&](int net) {
        int index = c.observed_of_net[net];
        if (index < 0) return;
        for (; index < (int)c.observed_net.size() && c.observed_net[index] == net; ++index) {
            if (!observed_in_mode(c.observed_kind[index], mode)) continue;
            Word difference = ((c.one[net] & s.zero[net]) | (c.zero[net] & s.one[net])) & valid;
            detected |= difference;
            if (detail) detail[index] |= difference;
        }
    };
    int override_node = -1;
    int pin_first = 0, pin_last = 0;
    bool site_stem = c.fault_kind[fault] == 0;
    auto is_site = [&](int net) {
        if (net == c.fault_net[fault]) return true;
        for (int k = c.fault_alias_start[fault]; k < c.fault_alias_start[fault + 1]; ++k)
            if (c.fault_alias_net[k] == net) return true;
        return false;
    };
    if (c.fault_kind[fault] == 0) {
        std::vector<int> nets = site_nets(c, fault);
        Word active = 0;
        for (int net : nets) active |= ~(c.fault_value[fault] ? c.one[net] : c.zero[net]) & valid;
        if (!active) return 0;
        for (int net : nets) {
            s.one[net] = stuck_one;
            s.zero[net] = stuck_zero;
            s.stamp[net] = now;
        }
        for (int net : nets) {
            observe(net);
            for (int k = c.fanout_start[net]; k < c.fanout_start[net + 1]; ++k) schedule(c.fanout_node[k]);
        }
    } else {
        pin_first = c.fault_pin_start[fault];
        pin_last = c.fault_pin_start[fault + 1];
        Word active = 0;
        for (int k = pin_first; k < pin_last; ++k) {
            int node = c.fault_pin_node[k];
            int net = c.input_net[c.input_start[node] + c.fault_pin_position[k]];
            active |= ~(c.fault_value[fault] ? c.one[net] : c.zero[net]) & valid;
            schedule(node);
        }
        if (!active) {
            for (int l = low; l <= high; ++l) s.bucket[l].clear();
            return 0;
        }
        override_node = 1;
    }
    Word in_one[16], in_zero[16];
    for (int l = low; l <= high; ++l) {
        for (size_t b = 0; b < s.bucket[l].size(); ++b) {
            int node = s.bucket[l][b];
            int first = c.input_start[node];
            int count = c.input_start[node + 1] - first;
            for (int k = 0; k < count; ++k) {
                int net = c.input_net[first + k];
                if (s.stamp[net] == now) {
                    in_one[k] = s.one[net];
                    in_zero[k] = s.zero[net];
                } else {
                    in_one[k] = c.one[net];
                    in_zero[k] = c.zero[net];
                }
            }
            if (override_node >= 0) {
                for (int k = pin_first; k < pin_last; ++k) {
                    if (c.fault_pin_node[k] == node) {
                        in_one[c.fault_pin_position[k]] = stuck_one;
                        in_zero[c.fault_pin_position[k]] = stuck_zero;
                    }
                }
            }
            Word out_one, out_zero;
            evaluate(c, node, in_one, in_zero, out_one, out_zero);
            int out = c.output_net[node];
            if (site_stem && is_site(out)) continue;
            if (out_one != c.one[out] || out_zero != c.zero[out]) {
                s.one[out] = out_one;
                s.zero[out] = out_zero;
                s.stamp[out] = now;
                observe(out);
                for (int k = c.fanout_start[out]; k < c.fanout_start[out + 1]; ++k) {
                    int next = c.fanout_node[k];
                    if (c.level[next] > l) schedule(next);
                }
            }
        }
        s.bucket[l].clear();
    }
    return detected;
}

void prepare_scratch(Context& c, int threads) {
    c.scratch.assign(threads, Scratch());
    for (auto& s : c.scratch) {
        s.one.assign(c.nets, 0);
        s.zero.assign(c.nets, 0);
        s.stamp.assign(c.nets, 0);
        s.queued.assign(c.nodes, 0);
        s.bucket.assign(c.levels + 1, std::vector<int>());
    }
}

// -----------------------------------------------------------------------------
// CNF of a fault's cone
// -----------------------------------------------------------------------------

struct Cnf {
    std::vector<int> clauses;
    int variables = 0;
    int guard = 0;
    void add(std::initializer_list<int> literals) {
        clauses.insert(clauses.end(), literals.begin(), literals.end());
        if (guard) clauses.push_back(-guard);
        clauses.push_back(0);
    }
    void add(const std::vector<int>& literals) {
        clauses.insert(clauses.end(), literals.begin(), literals.end());
        if (guard) clauses.push_back(-guard);
        clauses.push_back(0);
    }
    int fresh() { return ++variables; }
};

// Clauses for out_one and out_zero of a node from the literals of its inputs.
// value(k, b) gives the literal that is true when input k is known to be b,
// or 0 for a literal that holds and NEVER for one that cannot.
const int NEVER = 0x7fffffff;
template <typename Value>
void encode_node(const Context& c, Cnf& cnf, int node, int out_one, int out_zero, Value value) {
    int type = c.node_type[node];
    for (int polarity = 0; polarity < 2; ++polarity) {
        int out = polarity == 0 ? out_one : out_zero;
        std::vector<int> justification = {-out};
        for (int prime = c.prime_start[2 * type + polarity]; prime < c.prime_start[2 * type + polarity + 1]; ++prime) {
            std::vector<int> needed;
            bool impossible = false;
            for (int k = c.literal_start[prime]; k < c.literal_start[prime + 1]; ++k) {
                int lit = c.literal[k];
                int v = value(lit >> 1, lit & 1);
                if (v == NEVER) { impossible = true; break; }
                if (v != 0) needed.push_back(v);
            }
            if (impossible) continue;
            std::vector<int> forward;
            for (int v : needed) forward.push_back(-v);
            forward.push_back(out);
            cnf.add(forward);
            if (needed.empty()) {
                justification.clear();
                break;
            }
            if (needed.size() == 1) {
                justification.push_back(needed[0]);
            } else {
                int aux = cnf.fresh();
                for (int v : needed) cnf.add({-aux, v});
                justification.push_back(aux);
            }
        }
        if (!justification.empty()) cnf.add(justification);
    }
}

}  // namespace

extern "C" {

void* atpg_create(int nets, int nodes, const int* node_type, const int* input_start, const int* input_net,
                  const int* output_net, int types, const int* prime_start, const int* literal_start,
                  const int* literal, const uint8_t* source_kind, int observed, const int* observed_net,
                  const int* observed_kind, int scan_enables, const int* scan_enable_nets, int threads) {
    Context* c = new Context();
    c->nets = nets;
    c->nodes = nodes;
    c->types = types;
    c->node_type.assign(node_type, node_type + nodes);
    c->input_start.assign(input_start, input_start + nodes + 1);
    c->input_net.assign(input_net, input_net + input_start[nodes]);
    c->output_net.assign(output_net, output_net + nodes);
    c->prime_start.assign(prime_start, prime_start + 2 * types + 1);
    int primes = prime_start[2 * types];
    c->literal_start.assign(literal_start, literal_start + primes + 1);
    c->literal.assign(literal, literal + literal_start[primes]);
    c->source_kind.assign(source_kind, source_kind + nets);
    c->scan_enable_nets.assign(scan_enable_nets, scan_enable_nets + scan_enables);
    for (int net = 0; net < nets; ++net)
        if (c->source_kind[net] == FREE) c->free_nets.push_back(net);
    // fanouts
    std::vector<int> count(nets + 1, 0);
    for (int k = 0; k < c->input_start[nodes]; ++k) count[c->input_net[k]]++;
    c->fanout_start.assign(nets + 1, 0);
    for (int net = 0; net < nets; ++net) c->fanout_start[net + 1] = c->fanout_start[net] + count[net];
    c->fanout_node.assign(c->fanout_start[nets], 0);
    c->fanout_position.assign(c->fanout_start[nets], 0);
    std::vector<int> fill(c->fanout_start.begin(), c->fanout_start.end() - 1);
    for (int node = 0; node < nodes; ++node)
        for (int k = c->input_start[node]; k < c->input_start[node + 1]; ++k) {
            int net = c->input_net[k];
            c->fanout_node[fill[net]] = node;
            c->fanout_position[fill[net]] = k - c->input_start[node];
            fill[net]++;
        }
    c->driver.assign(nets, -1);
    for (int node = 0; node < nodes; ++node) c->driver[c->output_net[node]] = node;
    // levels: nodes come in order, each after its inputs' drivers
    c->level.assign(nodes, 0);
    for (int node = 0; node < nodes; ++node) {
        int l = 0;
        for (int k = c->input_start[node]; k < c->input_start[node + 1]; ++k) {
            int d = c->driver[c->input_net[k]];
            if (d >= 0) l = std::max(l, c->level[d] + 1);
        }
        c->level[node] = l;
        c->levels = std::max(c->levels, l + 1);
    }
    // observed points, sorted by net
    std::vector<std::pair<int, int>> points;
    for (int k = 0; k < observed; ++k) points.push_back({observed_net[k], k});
    c->observed_net.assign(observed_net, observed_net + observed);
    c->observed_kind.assign(observed_kind, observed_kind + observed);
    c->observed_of_net.assign(nets, -1);
    // observed_net must be sorted by net for the lookup; model.py sorts it
    for (int k = observed - 1; k >= 0; --k) c->observed_of_net[observed_net[k]] = k;
    c->one.assign(nets, 0);
    c->zero.assign(nets, 0);
    prepare_scratch(*c, std::max(1, threads));
    return c;
}

void atpg_destroy(void* handle) { delete static_cast<Context*>(handle); }

int atpg_free_count(void* handle) { return (int)static_cast<Context*>(handle)->free_nets.size(); }

void atpg_faults(void* handle, int faults, const int* kind, const int* net, const int* value, const int* pin_start,
                 const int* pin_node, const int* pin_position, const int* alias_start, const int* alias_net) {
    Context* c = static_cast<Context*>(handle);
    c->fault_alias_start.assign(alias_start, alias_start + faults + 1);
    c->fault_alias_net.assign(alias_net, alias_net + alias_start[faults]);
    c->fault_kind.assign(kind, kind + faults);
    c->fault_net.assign(net, net + faults);
    c->fault_value.assign(value, value + faults);
    c->fault_pin_start.assign(pin_start, pin_start + faults + 1);
    c->fault_pin_node.assign(pin_node, pin_node + pin_start[faults]);
    c->fault_pin_position.assign(pin_position, pin_position + pin_start[faults]);
}

// Good simulation of up to 64 patterns (free_values: one and zero word of each
// free source), then every fault whose alive flag is set. A fault found is
// marked in detected (pattern bits) and its flag cleared when dropping.
// Returns the number of faults found. observed_one and observed_zero receive
// the good values of the observed points.
int atpg_simulate(void* handle, const Word* free_values, Word valid, int mode, uint8_t* alive, Word* detected,
                  int dropping, Word* observed_one, Word* observed_zero) {
    Context* c = static_cast<Context*>(handle);
    good_simulation(*c, free_values, valid, mode);
    for (size_t k = 0; k < c->observed_net.size(); ++k) {
        observed_one[k] = c->one[c->observed_net[k]];
        observed_zero[k] = c->zero[c->observed_net[k]];
    }
    int faults = (int)c->fault_kind.size();
    int threads = (int)c->scratch.size();
    std::vector<int> found(threads, 0);
    auto work = [&](int thread) {
        for (int fault = thread; fault < faults; fault += threads) {
            if (!alive[fault]) continue;
            Word hit = propagate_fault(*c, c->scratch[thread], fault, valid, mode, nullptr);
            if (hit) {
                detected[fault] = hit;
                found[thread]++;
                if (dropping) alive[fault] = 0;
            }
        }
    };
    std::vector<std::thread> pool;
    for (int t = 1; t < threads; ++t) pool.emplace_back(work, t);
    work(0);
    for (auto& t : pool) t.join();
    int total = 0;
    for (int f : found) total += f;
    return total;
}

// The differences that one fault makes at every observed point, for the
// patterns of the last simulation.
void atpg_fault_detail(void* handle, int fault, Word valid, int mode, Word* detail) {
    Context* c = static_cast<Context*>(handle);
    std::memset(detail, 0, sizeof(Word) * c->observed_net.size());
    propagate_fault(*c, c->scratch[0], fault, valid, mode, detail);
}

// Values of every net after the last simulation: one and zero words.
void atpg_net_values(void* handle, Word* one, Word* zero) {
    Context* c = static_cast<Context*>(handle);
    std::memcpy(one, c->one.data(), sizeof(Word) * c->nets);
    std::memcpy(zero, c->zero.data(), sizeof(Word) * c->nets);
}

// CNF of one fault in the given mode. Writes zero-terminated clauses into
// buffer, and the free sources of the cone with the variable that is true
// when each is 1 into sources (net, variable pairs). Returns the clause
// buffer's length, -1 where no observed point lies in the fault's fan-out,
// -2 where the buffer is too small. counts receives the variable count and
// the source count.
int atpg_cnf(void* handle, int fault, int mode, int* buffer, int capacity, int* sources, int source_capacity,
             int* counts) {
    Context* c = static_cast<Context*>(handle);
    Cnf cnf;
    int n = c->nets;
    std::vector<uint8_t> affected(n, 0);
    std::vector<uint8_t> in_fanout(c->nodes, 0);
    std::vector<int> fanout_nodes;
    std::vector<int> pending;
    std::vector<int> sites = site_nets(*c, fault);
    for (int site : sites) {
        affected[site] = 1;
        for (int k = c->fanout_start[site]; k < c->fanout_start[site + 1]; ++k) pending.push_back(c->fanout_node[k]);
    }
    if (sites.empty()) {
        for (int k = c->fault_pin_start[fault]; k < c->fault_pin_start[fault + 1]; ++k) pending.push_back(c->fault_pin_node[k]);
    }
    while (!pending.empty()) {
        int node = pending.back();
        pending.pop_back();
        if (in_fanout[node]) continue;
        int out = c->output_net[node];
        if (std::find(sites.begin(), sites.end(), out) != sites.end()) continue;
        in_fanout[node] = 1;
        fanout_nodes.push_back(node);
        affected[out] = 1;
        for (int k = c->fanout_start[out]; k < c->fanout_start[out + 1]; ++k) pending.push_back(c->fanout_node[k]);
    }
    std::vector<int> observed_points;
    for (int net = 0; net < n; ++net) {
        if (!affected[net] || c->observed_of_net[net] < 0) continue;
        for (int index = c->observed_of_net[net]; index < (int)c->observed_net.size() && c->observed_net[index] == net; ++index)
            if (observed_in_mode(c->observed_kind[index], mode)) {
                observed_points.push_back(net);
                break;
            }
    }
    if (observed_points.empty()) return -1;
    // fan-in of the fan-out and of the fault site
    std::vector<uint8_t> needed(c->nodes, 0);
    std::vector<uint8_t> net_needed(n, 0);
    std::vector<int> stack;
    auto need_net = [&](int net) {
        if (net_needed[net]) return;
        net_needed[net] = 1;
        stack.push_back(net);
    };
    for (int node : fanout_nodes) {
        needed[node] = 1;
        for (int k = c->input_start[node]; k < c->input_start[node + 1]; ++k) need_net(c->input_net[k]);
        need_net(c->output_net[node]);
    }
    for (int site : sites) need_net(site);
    while (!stack.empty()) {
        int net = stack.back();
        stack.pop_back();
        int d = c->driver[net];
        if (d < 0 || needed[d]) continue;
        bool tie_free = (mode & FREE_TIES) && c->input_start[d + 1] == c->input_start[d];
        if (tie_free) continue;
        needed[d] = 1;
        for (int k = c->input_start[d]; k < c->input_start[d + 1]; ++k) need_net(c->input_net[k]);
    }
    // A net that no unknown source reaches is two-valued and gets one
    // variable, whose negation stands for the value 0. Others get a variable
    // for each value, and neither true is unknown.
    std::vector<uint8_t> unknown(n, 0);
    for (int net = 0; net < n; ++net) {
        int kind = c->source_kind[net];
        if (c->driver[net] >= 0) continue;
        unknown[net] = kind == UNKNOWN || (kind == MACRO_OUT && !(mode & OPEN_MACROS)) ||
                       (kind == NOT_SOURCE);
    }
    for (int node = 0; node < c->nodes; ++node) {
        if (!needed[node] && !in_fanout[node]) continue;
        bool tie_free = (mode & FREE_TIES) && c->input_start[node + 1] == c->input_start[node];
        if (tie_free) continue;
        uint8_t any = 0;
        for (int k = c->input_start[node]; k < c->input_start[node + 1]; ++k) any |= unknown[c->input_net[k]];
        unknown[c->output_net[node]] = any;
    }
    std::vector<int> good_one(n, 0), good_zero(n, 0), faulty_one(n, 0), faulty_zero(n, 0);
    for (int net = 0; net < n; ++net)
        if (net_needed[net]) {
            good_one[net] = cnf.fresh();
            good_zero[net] = unknown[net] ? cnf.fresh() : -good_one[net];
        }
    for (int net = 0; net < n; ++net)
        if (affected[net]) {
            faulty_one[net] = cnf.fresh();
            faulty_zero[net] = unknown[net] ? cnf.fresh() : -faulty_one[net];
        }
    int source_count = 0;
    // sources and constants
    for (int net = 0; net < n; ++net) {
        if (!net_needed[net]) continue;
        int one = good_one[net], zero = good_zero[net];
        bool pair = unknown[net] != 0;
        int d = c->driver[net];
        bool tie_free = d >= 0 && (mode & FREE_TIES) && c->input_start[d + 1] == c->input_start[d];
        int kind = c->source_kind[net];
        if (d >= 0 && !tie_free) continue;
        bool free_source = tie_free || kind == FREE || ((mode & FREE_MODE) && (kind == MODE_0 || kind == MODE_1)) ||
                           ((mode & OPEN_MACROS) && kind == MACRO_OUT);
        if ((mode & SHIFT) && std::find(c->scan_enable_nets.begin(), c->scan_enable_nets.end(), net) != c->scan_enable_nets.end()) {
            free_source = false;
            kind = MODE_1;
        }
        if (free_source) {
            if (pair) {
                cnf.add({one, zero});
                cnf.add({-one, -zero});
            }
            if (source_count < source_capacity) {
                sources[2 * source_count] = net;
                sources[2 * source_count + 1] = one;
            }
            source_count++;
        } else if (kind == CONSTANT_0 || kind == MODE_0) {
            cnf.add({zero});
            if (pair) cnf.add({-one});
        } else if (kind == CONSTANT_1 || kind == MODE_1) {
            cnf.add({one});
            if (pair) cnf.add({-zero});
        } else {
            cnf.add({-one});
            cnf.add({-zero});
        }
    }
    // good nodes
    for (int node = 0; node < c->nodes; ++node) {
        if (!needed[node]) continue;
        int out = c->output_net[node];
        int first = c->input_start[node];
        encode_node(*c, cnf, node, good_one[out], good_zero[out], [&](int k, int bit) {
            int net = c->input_net[first + k];
            return bit ? good_one[net] : good_zero[net];
        });
    }
    // faulty nodes
    int stuck = c->fault_value[fault];
    if (!sites.empty()) {
        std::vector<int> activation;
        for (int site : sites) {
            cnf.add({stuck ? faulty_one[site] : faulty_zero[site]});
            cnf.add({stuck ? -faulty_zero[site] : -faulty_one[site]});
            activation.push_back(stuck ? good_zero[site] : good_one[site]);
        }
        // the site must show the other value in the good circuit
        cnf.add(activation);
    }
    for (int node : fanout_nodes) {
        int out = c->output_net[node];
        int first = c->input_start[node];
        std::vector<int> forced;
        if (c->fault_kind[fault] == 1)
            for (int k = c->fault_pin_start[fault]; k < c->fault_pin_start[fault + 1]; ++k)
                if (c->fault_pin_node[k] == node) forced.push_back(c->fault_pin_position[k]);
        encode_node(*c, cnf, node, faulty_one[out], faulty_zero[out], [&](int k, int bit) {
            if (std::find(forced.begin(), forced.end(), k) != forced.end()) return bit == stuck ? 0 : NEVER;
            int net = c->input_net[first + k];
            if (affected[net]) return bit ? faulty_one[net] : faulty_zero[net];
            return bit ? good_one[net] : good_zero[net];
        });
    }
    if (c->fault_kind[fault] == 1) {
        // the pin must show the other value in the good circuit
        std::vector<int> activation;
        for (int k = c->fault_pin_start[fault]; k < c->fault_pin_start[fault + 1]; ++k) {
            int node = c->fault_pin_node[k];
            int net = c->input_net[c->input_start[node] + c->fault_pin_position[k]];
            activation.push_back(stuck ? good_zero[net] : good_one[net]);
        }
        cnf.add(activation);
    }
    // detection at some observed point
    std::vector<int> any;
    for (int net : observed_points) {
        int d = cnf.fresh();
        int x = cnf.fresh();
        int y = cnf.fresh();
        cnf.add({-x, good_one[net]});
        cnf.add({-x, faulty_zero[net]});
        cnf.add({-y, good_zero[net]});
        cnf.add({-y, faulty_one[net]});
        cnf.add({-d, x, y});
        any.push_back(d);
    }
    cnf.add(any);
    counts[0] = cnf.variables;
    counts[1] = source_count;
    if ((int)cnf.clauses.size() > capacity || source_count > source_capacity) {
        counts[2] = (int)cnf.clauses.size();
        return -2;
    }
    std::memcpy(buffer, cnf.clauses.data(), sizeof(int) * cnf.clauses.size());
    return (int)cnf.clauses.size();
}

// The chain test with faults that hold scan enables at their capture value,
// 64 faults a word. It starts from the state that the reset pulse leaves
// (start_one and start_zero: 1 where a flip-flop is known 1 or 0) and shifts
// the sequence 0011 in: every flip-flop takes its predecessor's state
// through the chain's inversions. The flip-flops that a fault reaches
// (fault_flop from fault_start) take the next state of their capture node
// instead, with scan_en at 1, the fault placed on its net or pin in its own
// word bit, and the scan input as the shift gives it, from the model's cones
// of those flip-flops alone. The other free inputs stay at 0, and the SRAM
// outputs are unknown, or 0 or 1 where macro_value says so. A fault is found
// where a chain's last flip-flop shows a known bit other than the known bit
// of the fault-free chain test, which first returns the reset state and then
// the sequence. found receives 1 for each fault found and first the cycle
// (-1 for none).
void atpg_flush_faults(void* handle, int cycles, int flops, const int* predecessor, const int* inversion,
                       const int* input_of, const uint8_t* start_one, const uint8_t* start_zero, int chains,
                       const int* last_flop, const int* capture_node, const int* state_net, const int* scan_position,
                       int faults, const int* fault_index, const int* fault_start, const int* fault_flop,
                       int macro_value, int threads, uint8_t* found, int* first) {
    Context* c = static_cast<Context*>(handle);
    int groups = (faults + 63) / 64;
    auto flip = [](Word& one, Word& zero, int invert) {
        if (invert) std::swap(one, zero);
    };
    auto work = [&](int thread) {
        std::vector<Word> one(c->nets, 0), zero(c->nets, 0);
        std::vector<Word> force_one(c->nets, 0), force_zero(c->nets, 0);
        std::vector<Word> state_one(flops), state_zero(flops), next_one(flops), next_zero(flops);
        std::vector<Word> good_one(flops), good_zero(flops), good_next_one(flops), good_next_zero(flops);
        std::vector<int> state_of(c->nets, -1);
        for (int f = 0; f < flops; ++f) state_of[state_net[f]] = f;
        Word in_one[16], in_zero[16];
        for (int group = thread; group < groups; group += threads) {
            int base = group * 64;
            int count = std::min(64, faults - base);
            Word lanes = count == 64 ? ~Word(0) : ((Word(1) << count) - 1);
            // the lanes of each affected flip-flop, and the faults' sites
            std::vector<Word> affected_lanes(flops, 0);
            std::vector<int> affected;
            std::vector<int> forced_nets;
            std::vector<std::vector<std::pair<int, std::pair<Word, Word>>>> pin_force(0);
            std::vector<int> pin_slot(c->nodes, -1);
            for (int lane = 0; lane < count; ++lane) {
                Word bit = Word(1) << lane;
                for (int k = fault_start[base + lane]; k < fault_start[base + lane + 1]; ++k) {
                    int f = fault_flop[k];
                    if (!affected_lanes[f]) affected.push_back(f);
                    affected_lanes[f] |= bit;
                }
                int fault = fault_index[base + lane];
                int value = c->fault_value[fault];
                if (c->fault_kind[fault] == 0) {
                    for (int net : site_nets(*c, fault)) {
                        if (!force_one[net] && !force_zero[net]) forced_nets.push_back(net);
                        (value ? force_one[net] : force_zero[net]) |= bit;
                    }
                } else {
                    for (int k = c->fault_pin_start[fault]; k < c->fault_pin_start[fault + 1]; ++k) {
                        int node = c->fault_pin_node[k];
                        if (pin_slot[node] < 0) {
                            pin_slot[node] = (int)pin_force.size();
                            pin_force.emplace_back();
                        }
                        pin_force[pin_slot[node]].push_back(
                            {c->fault_pin_position[k], {value ? bit : 0, value ? 0 : bit}});
                    }
                }
            }
            auto force_inputs = [&](int node, Word* node_one, Word* node_zero) {
                if (pin_slot[node] < 0) return;
                for (auto& item : pin_force[pin_slot[node]]) {
                    Word set = item.second.first, clear = item.second.second;
                    node_one[item.first] = (node_one[item.first] & ~clear) | set;
                    node_zero[item.first] = (node_zero[item.first] & ~set) | clear;
                }
            };
            auto force_net = [&](int net) {
                Word set = force_one[net], clear = force_zero[net];
                if (!set && !clear) return;
                one[net] = (one[net] & ~clear) | set;
                zero[net] = (zero[net] & ~set) | clear;
            };
            // cones of the affected flip-flops' capture nodes
            std::vector<uint8_t> net_needed(c->nets, 0);
            for (int f : affected) {
                int node = capture_node[f];
                for (int k = c->input_start[node]; k < c->input_start[node + 1]; ++k) net_needed[c->input_net[k]] = 1;
            }
            std::vector<int> order;
            for (int node = c->nodes - 1; node >= 0; --node) {
                if (!net_needed[c->output_net[node]]) continue;
                order.push_back(node);
                for (int k = c->input_start[node]; k < c->input_start[node + 1]; ++k) net_needed[c->input_net[k]] = 1;
            }
            std::reverse(order.begin(), order.end());
            std::vector<int> sources;
            for (int net = 0; net < c->nets; ++net)
                if (net_needed[net] && c->driver[net] < 0) sources.push_back(net);
            for (int f = 0; f < flops; ++f) {
                state_one[f] = good_one[f] = start_one[f] ? ~Word(0) : 0;
                state_zero[f] = good_zero[f] = start_zero[f] ? ~Word(0) : 0;
            }
            Word hit = 0;
            std::vector<int> cycle_of(64, -1);
            for (int cycle = 0; cycle < cycles && hit != lanes; ++cycle) {
                Word bit_one = ((cycle % 4) >= 2) ? ~Word(0) : 0;
                Word bit_zero = ~bit_one;
                // last flip-flops against the fault-free chain test
                for (int k = 0; k < chains; ++k) {
                    Word wrong = ((state_one[last_flop[k]] & good_zero[last_flop[k]]) |
                                  (state_zero[last_flop[k]] & good_one[last_flop[k]])) & lanes & ~hit;
                    for (int lane = 0; lane < count; ++lane)
                        if ((wrong >> lane) & 1) cycle_of[lane] = cycle;
                    hit |= wrong;
                }
                // the shift
                for (int f = 0; f < flops; ++f) {
                    Word o, z, go, gz;
                    if (predecessor[f] >= 0) {
                        o = state_one[predecessor[f]];
                        z = state_zero[predecessor[f]];
                        go = good_one[predecessor[f]];
                        gz = good_zero[predecessor[f]];
                    } else {
                        o = go = bit_one;
                        z = gz = bit_zero;
                    }
                    flip(o, z, inversion[f]);
                    flip(go, gz, inversion[f]);
                    next_one[f] = o;
                    next_zero[f] = z;
                    good_next_one[f] = go;
                    good_next_zero[f] = gz;
                }
                // the affected flip-flops
                for (int net : sources) {
                    if (state_of[net] >= 0) {
                        one[net] = state_one[state_of[net]];
                        zero[net] = state_zero[state_of[net]];
                    } else if (input_of[net] >= 0) {
                        one[net] = bit_one;
                        zero[net] = bit_zero;
                    } else {
                        switch (c->source_kind[net]) {
                            case CONSTANT_0: case MODE_0: case FREE: one[net] = 0; zero[net] = ~Word(0); break;
                            case CONSTANT_1: case MODE_1: one[net] = ~Word(0); zero[net] = 0; break;
                            case MACRO_OUT:
                                one[net] = macro_value == 1 ? ~Word(0) : 0;
                                zero[net] = macro_value == 0 ? ~Word(0) : 0;
                                break;
                            default: one[net] = 0; zero[net] = 0; break;
                        }
                    }
                    for (int enable : c->scan_enable_nets)
                        if (enable == net) { one[net] = ~Word(0); zero[net] = 0; }
                    force_net(net);
                }
                for (int node : order) {
                    int first_input = c->input_start[node];
                    int n = c->input_start[node + 1] - first_input;
                    for (int k = 0; k < n; ++k) {
                        in_one[k] = one[c->input_net[first_input + k]];
                        in_zero[k] = zero[c->input_net[first_input + k]];
                    }
                    force_inputs(node, in_one, in_zero);
                    int out = c->output_net[node];
                    evaluate(*c, node, in_one, in_zero, one[out], zero[out]);
                    force_net(out);
                }
                for (int f : affected) {
                    int node = capture_node[f];
                    int first_input = c->input_start[node];
                    int n = c->input_start[node + 1] - first_input;
                    for (int k = 0; k < n; ++k) {
                        in_one[k] = one[c->input_net[first_input + k]];
                        in_zero[k] = zero[c->input_net[first_input + k]];
                    }
                    // the scan input as the shift gives it
                    in_one[scan_position[f]] = next_one[f];
                    in_zero[scan_position[f]] = next_zero[f];
                    force_inputs(node, in_one, in_zero);
                    Word faulty_one, faulty_zero;
                    evaluate(*c, node, in_one, in_zero, faulty_one, faulty_zero);
                    Word mask = affected_lanes[f];
                    next_one[f] = (next_one[f] & ~mask) | (faulty_one & mask);
                    next_zero[f] = (next_zero[f] & ~mask) | (faulty_zero & mask);
                }
                state_one.swap(next_one);
                state_zero.swap(next_zero);
                good_one.swap(good_next_one);
                good_zero.swap(good_next_zero);
            }
            for (int net : forced_nets) force_one[net] = force_zero[net] = 0;
            for (int lane = 0; lane < count; ++lane) {
                found[base + lane] = (hit >> lane) & 1;
                first[base + lane] = cycle_of[lane];
            }
        }
    };
    std::vector<std::thread> pool;
    for (int t = 1; t < threads; ++t) pool.emplace_back(work, t);
    work(0);
    for (auto& t : pool) t.join();
}

// The whole good circuit of a mode, kept for atpg_increment.
int atpg_whole(void* handle, int mode, int* buffer, int capacity, int* counts) {
    Context* c = static_cast<Context*>(handle);
    Cnf cnf;
    int n = c->nets;
    std::vector<uint8_t> unknown = unknown_nets(*c, mode);
    c->whole_one.assign(n, 0);
    c->whole_zero.assign(n, 0);
    for (int net = 0; net < n; ++net) {
        c->whole_one[net] = cnf.fresh();
        c->whole_zero[net] = unknown[net] ? cnf.fresh() : -c->whole_one[net];
    }
    for (int net = 0; net < n; ++net) {
        if (c->driver[net] >= 0) continue;
        int one = c->whole_one[net], zero = c->whole_zero[net];
        bool pair = unknown[net] != 0;
        int kind = c->source_kind[net];
        if (mode & SHIFT)
            for (int e : c->scan_enable_nets)
                if (e == net) kind = MODE_1;
        if (kind == FREE) {
            if (pair) {
                cnf.add({one, zero});
                cnf.add({-one, -zero});
            }
        } else if (kind == CONSTANT_0 || kind == MODE_0) {
            cnf.add({zero});
            if (pair) cnf.add({-one});
        } else if (kind == CONSTANT_1 || kind == MODE_1) {
            cnf.add({one});
            if (pair) cnf.add({-zero});
        } else {
            cnf.add({-one});
            cnf.add({-zero});
        }
    }
    for (int node = 0; node < c->nodes; ++node) {
        int out = c->output_net[node];
        int first = c->input_start[node];
        encode_node(*c, cnf, node, c->whole_one[out], c->whole_zero[out], [&](int k, int bit) {
            int net = c->input_net[first + k];
            return bit ? c->whole_one[net] : c->whole_zero[net];
        });
    }
    c->whole_mode = mode;
    counts[0] = cnf.variables;
    counts[2] = (int)cnf.clauses.size();
    if ((int)cnf.clauses.size() > capacity) return -2;
    std::memcpy(buffer, cnf.clauses.data(), sizeof(int) * cnf.clauses.size());
    return (int)cnf.clauses.size();
}

// The faulty cone of one fault over the whole good circuit, every clause
// guarded by the literal act, with its own variables from first_variable on.
// sources receives the free inputs in the cone's reach (net, variable).
int atpg_increment(void* handle, int fault, int first_variable, int act, int* buffer, int capacity, int* sources,
                   int source_capacity, int* counts) {
    Context* c = static_cast<Context*>(handle);
    int mode = c->whole_mode;
    int n = c->nets;
    Cnf cnf;
    cnf.variables = first_variable;
    cnf.guard = act;
    std::vector<uint8_t> affected(n, 0), in_fanout(c->nodes, 0);
    std::vector<int> fanout_nodes, pending;
    std::vector<int> sites = site_nets(*c, fault);
    for (int site : sites) {
        affected[site] = 1;
        for (int k = c->fanout_start[site]; k < c->fanout_start[site + 1]; ++k) pending.push_back(c->fanout_node[k]);
    }
    if (sites.empty()) {
        for (int k = c->fault_pin_start[fault]; k < c->fault_pin_start[fault + 1]; ++k) pending.push_back(c->fault_pin_node[k]);
    }
    while (!pending.empty()) {
        int node = pending.back();
        pending.pop_back();
        if (in_fanout[node]) continue;
        int out = c->output_net[node];
        if (std::find(sites.begin(), sites.end(), out) != sites.end()) continue;
        in_fanout[node] = 1;
        fanout_nodes.push_back(node);
        affected[out] = 1;
        for (int k = c->fanout_start[out]; k < c->fanout_start[out + 1]; ++k) pending.push_back(c->fanout_node[k]);
    }
    std::sort(fanout_nodes.begin(), fanout_nodes.end());
    std::vector<int> observed_points;
    for (int net = 0; net < n; ++net) {
        if (!affected[net] || c->observed_of_net[net] < 0) continue;
        for (int index = c->observed_of_net[net]; index < (int)c->observed_net.size() && c->observed_net[index] == net; ++index)
            if (observed_in_mode(c->observed_kind[index], mode)) {
                observed_points.push_back(net);
                break;
            }
    }
    if (observed_points.empty()) return -1;
    const std::vector<int>& good_one = c->whole_one;
    const std::vector<int>& good_zero = c->whole_zero;
    std::vector<int> faulty_one(n, 0), faulty_zero(n, 0);
    for (int net = 0; net < n; ++net)
        if (affected[net]) {
            faulty_one[net] = cnf.fresh();
            bool pair = good_zero[net] != -good_one[net];
            faulty_zero[net] = pair ? cnf.fresh() : -faulty_one[net];
        }
    int stuck = c->fault_value[fault];
    if (!sites.empty()) {
        std::vector<int> activation;
        for (int site : sites) {
            cnf.add({stuck ? faulty_one[site] : faulty_zero[site]});
            cnf.add({stuck ? -faulty_zero[site] : -faulty_one[site]});
            activation.push_back(stuck ? good_zero[site] : good_one[site]);
        }
        cnf.add(activation);
    } else {
        std::vector<int> activation;
        for (int k = c->fault_pin_start[fault]; k < c->fault_pin_start[fault + 1]; ++k) {
            int node = c->fault_pin_node[k];
            int net = c->input_net[c->input_start[node] + c->fault_pin_position[k]];
            activation.push_back(stuck ? good_zero[net] : good_one[net]);
        }
        cnf.add(activation);
    }
    for (int node : fanout_nodes) {
        int out = c->output_net[node];
        int first = c->input_start[node];
        std::vector<int> forced;
        if (c->fault_kind[fault] == 1)
            for (int k = c->fault_pin_start[fault]; k < c->fault_pin_start[fault + 1]; ++k)
                if (c->fault_pin_node[k] == node) forced.push_back(c->fault_pin_position[k]);
        encode_node(*c, cnf, node, faulty_one[out], faulty_zero[out], [&](int k, int bit) {
            if (std::find(forced.begin(), forced.end(), k) != forced.end()) return bit == stuck ? 0 : NEVER;
            int net = c->input_net[first + k];
            if (affected[net]) return bit ? faulty_one[net] : faulty_zero[net];
            return bit ? good_one[net] : good_zero[net];
        });
    }
    std::vector<int> any;
    for (int net : observed_points) {
        int d = cnf.fresh();
        int x = cnf.fresh();
        int y = cnf.fresh();
        cnf.add({-x, good_one[net]});
        cnf.add({-x, faulty_zero[net]});
        cnf.add({-y, good_zero[net]});
        cnf.add({-y, faulty_one[net]});
        cnf.add({-d, x, y});
        any.push_back(d);
    }
    cnf.add(any);
    // free inputs in reach of the cone and the site
    std::vector<uint8_t> seen(n, 0);
    std::vector<int> stack;
    int source_count = 0;
    auto visit = [&](int net) {
        if (!seen[net]) { seen[net] = 1; stack.push_back(net); }
    };
    for (int node : fanout_nodes)
        for (int k = c->input_start[node]; k < c->input_start[node + 1]; ++k) visit(c->input_net[k]);
    for (int site : sites) visit(site);
    if (sites.empty())
        for (int k = c->fault_pin_start[fault]; k < c->fault_pin_start[fault + 1]; ++k)
            visit(c->input_net[c->input_start[c->fault_pin_node[k]] + c->fault_pin_position[k]]);
    while (!stack.empty()) {
        int net = stack.back();
        stack.pop_back();
        int d = c->driver[net];
        if (d < 0) {
            if (c->source_kind[net] == FREE) {
                if (source_count < source_capacity) {
                    sources[2 * source_count] = net;
                    sources[2 * source_count + 1] = good_one[net];
                }
                source_count++;
            }
            continue;
        }
        for (int k = c->input_start[d]; k < c->input_start[d + 1]; ++k) visit(c->input_net[k]);
    }
    counts[0] = cnf.variables;
    counts[1] = source_count;
    counts[2] = (int)cnf.clauses.size();
    if ((int)cnf.clauses.size() > capacity || source_count > source_capacity) return -2;
    std::memcpy(buffer, cnf.clauses.data(), sizeof(int) * cnf.clauses.size());
    return (int)cnf.clauses.size();
}

}  // extern "C"
