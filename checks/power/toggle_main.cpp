#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

#include "verilated.h"
#include "verilated_syms.h"
#include "Vpower.h"

static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string text = context->commandArgsPlusMatch(name.c_str());
    if (text.empty()) return "";
    return text.substr(name.size() + 1);
}

// NET COUNTER
// Every net of the netlist is one bit of power_nets, which the simulation copy of the
// netlist adds. A bit is sampled once a time slot, after it has settled, so glitches
// within a slot are not counted. Transitions count in (from, to], high time over
// [from, to].
class Counter {
  public:
    Counter(const VerilatedVar* var, uint64_t from, uint64_t to)
        : data_(static_cast<const uint8_t*>(var->datap())),
          bits_(var->entBits()),
          words_((bits_ + 31) / 32),
          from_(from),
          to_(to),
          current_(words_, 0),
          previous_(words_, 0),
          high_(bits_, 0),
          last_(bits_, from),
          toggles_(bits_, 0) {}

    int bits() const { return bits_; }
    bool done() const { return state_ == State::done; }

    void sample(uint64_t now) {
        if (state_ == State::done) return;
        std::memcpy(current_.data(), data_, (bits_ + 7) / 8);
        if (state_ == State::before) {
            if (now < from_ || !started_) {
                previous_ = current_;
                started_ = true;
                if (now < from_) return;
            }
            state_ = State::inside;
            if (now == from_) {
                previous_ = current_;
                return;
            }
        }
        if (now > to_) {
            finish();
            return;
        }
        for (int word = 0; word < words_; ++word) {
            uint32_t changed = current_[word] ^ previous_[word];
            while (changed) {
                const int bit = __builtin_ctz(changed);
                changed &= changed - 1;
                const int index = word * 32 + bit;
                if (previous_[word] >> bit & 1u) high_[index] += now - last_[index];
                last_[index] = now;
                ++toggles_[index];
            }
        }
        previous_ = current_;
        if (now == to_) finish();
    }

    bool write(const std::string& path) const {
        FILE* out = std::fopen(path.c_str(), "w");
        if (!out) return false;
        std::fprintf(out, "nets %d from_ps %llu to_ps %llu\n", bits_, static_cast<unsigned long long>(from_),
                     static_cast<unsigned long long>(to_));
        for (int index = 0; index < bits_; ++index) {
            std::fprintf(out, "%llu %llu\n", static_cast<unsigned long long>(toggles_[index]),
                         static_cast<unsigned long long>(high_[index]));
        }
        return std::fclose(out) == 0;
    }

  private:
    enum class State { before, inside, done };

    void finish() {
        for (int index = 0; index < bits_; ++index) {
            if (previous_[index / 32] >> (index % 32) & 1u) high_[index] += to_ - last_[index];
        }
        state_ = State::done;
    }

    const uint8_t* data_;
    int bits_;
    int words_;
    uint64_t from_;
    uint64_t to_;
    State state_ = State::before;
    bool started_ = false;
    std::vector<uint32_t> current_;
    std::vector<uint32_t> previous_;
    std::vector<uint64_t> high_;
    std::vector<uint64_t> last_;
    std::vector<uint64_t> toggles_;
};

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vpower>(context.get(), "");

    // WINDOW
    // Times are in ps, the bench's precision.
    if (context->timeprecision() != -12) {
        std::fprintf(stderr, "power activity: the time precision is not 1 ps\n");
        return 2;
    }
    const std::string counts = plusarg(context.get(), "power_counts=");
    const std::string scope = plusarg(context.get(), "power_scope=");
    const std::string from = plusarg(context.get(), "power_from_ps=");
    const std::string to = plusarg(context.get(), "power_to_ps=");
    std::unique_ptr<Counter> counter;
    if (!counts.empty()) {
        if (scope.empty() || from.empty() || to.empty() || std::strtoull(to.c_str(), nullptr, 10) <=
                                                                std::strtoull(from.c_str(), nullptr, 10)) {
            std::fprintf(stderr, "power activity: +power_counts= needs +power_scope=, +power_from_ps= and "
                                 "+power_to_ps= after it\n");
            return 2;
        }
        const VerilatedScope* found = context->scopeFind(scope.c_str());
        const VerilatedVar* nets = found ? found->varFind("power_nets") : nullptr;
        if (!nets) {
            std::fprintf(stderr, "power activity: no power_nets in scope %s\n", scope.c_str());
            return 2;
        }
        counter = std::make_unique<Counter>(nets, std::strtoull(from.c_str(), nullptr, 10),
                                            std::strtoull(to.c_str(), nullptr, 10));
    }

    // RUN
    while (!context->gotFinish()) {
        top->eval();
        if (counter) counter->sample(context->time());
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();

    if (counter) {
        if (!counter->done()) {
            std::fprintf(stderr, "power activity: the run ended at %llu ps, before +power_to_ps=%s\n",
                         static_cast<unsigned long long>(context->time()), to.c_str());
            return 3;
        }
        if (!counter->write(counts)) {
            std::fprintf(stderr, "power activity: cannot write %s\n", counts.c_str());
            return 2;
        }
        std::printf("power activity: %d nets counted from %s to %s ps into %s\n", counter->bits(), from.c_str(),
                    to.c_str(), counts.c_str());
    }
    return 0;
}
